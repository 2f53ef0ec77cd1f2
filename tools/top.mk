# PATHS
TOP_DIR ?= build/ntd_top
TOP_LOGS = $(TOP_DIR)/logs
TOP_STAMPS = $(TOP_DIR)/stamps
TOP_REPORTS = $(TOP_DIR)/reports
TOP_TILE_VIEWS ?= build/ntd_tile/abstract
TOP_TILE_GDS ?= build/ntd_tile/6_final.gds
TOP_ABSTRACT = $(TOP_DIR)/abstract
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

TOP_RTL ?= $(wildcard rtl/*.sv)
TOP_SDC = constraints/ntd_top.sdc constraints/ntd_top_func.sdc constraints/ntd_top_shift.sdc
TOP_SETTINGS = flow/top/libraries.tcl flow/top/reports.tcl
TOP_FLOORPLAN_SCRIPTS = flow/top/floorplan.tcl flow/top/macros.tcl flow/top/taps.tcl \
	flow/top/power_grid.tcl flow/top/pins.tcl flow/top/scan_swap.tcl flow/top/spares.tcl flow/spares.tcl

# TOOLS
# Every tool runs on 4 threads; the synthesis script sets its own count.
TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_REPORTS) \
	TILE_ABSTRACT_DIR=$(TOP_TILE_VIEWS) TILE_LIB=$(TOP_TILE_VIEWS)/ntd_tile_ss.lib \
	TILE_LEF=$(TOP_TILE_VIEWS)/ntd_tile.lef TOOL_SETTINGS=tools/top_settings.tcl
TOP_SYNTH = $(TOP_ENV) gatesyn tools/synth_top.tcl $(TOP_DIR)
TOP_PNR = $(TOP_ENV) laypnr -threads 4 -exit
TOP_PICTURE = $(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -exit
# Parasitics after routing come from OpenROAD's extractor, which sign-off
# runs; the router's own read 7.8% more wire capacitance (timer-gap-1).
TOP_EXTRACT = $(TOP_ENV) openroad -threads 4 -no_init -exit flow/top/extract.tcl

# Runs a command into a log, and shows the log's end when it fails.
define top_run
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "top: $(2)"
	@$(1) > $(TOP_LOGS)/$(2).log 2>&1 || (tail -30 $(TOP_LOGS)/$(2).log; exit 1)
endef

.PHONY: top_synth top_floorplan top_place top_cts top_route top_eco top_final top_abstract FORCE
FORCE:

top_synth: $(TOP_DIR)/1_synth.v
top_floorplan: $(TOP_DIR)/2_floorplan.odb
top_place: $(TOP_DIR)/3_place.odb $(TOP_DIR)/top_place.png
top_cts: $(TOP_DIR)/4_cts.odb
top_route: $(TOP_DIR)/5_route.odb
top_eco: $(TOP_DIR)/5_eco.odb
top_final: $(TOP_DIR)/6_final.gds $(TOP_DIR)/top_route.png
top_abstract: $(TOP_ABSTRACT)/ntd_top.lef \
              $(TOP_ABSTRACT)/ntd_top_ss.lib \
              $(TOP_ABSTRACT)/ntd_top_ff.lib \
              $(TOP_ABSTRACT)/ntd_top_tt.lib

# SYNTHESIS
# A stamp is rewritten only when the content of its inputs changes, so a
# stage reruns on content and not on file dates. The tile is a macro,
# timed by its SS view.
$(TOP_STAMPS)/synth: $(TOP_TILE_VIEWS)/ntd_tile_ss.lib $(TOP_TILE_VIEWS)/ntd_tile.lef FORCE
	@scripts/content_stamp $@ $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl \
	    $(TOP_TILE_VIEWS)/ntd_tile_ss.lib $(TOP_TILE_VIEWS)/ntd_tile.lef

$(TOP_DIR)/1_synth.v: $(TOP_STAMPS)/synth
	$(call top_run,$(TOP_SYNTH) $(TOP_RTL),1_synth)
	@cat $(TOP_DIR)/synth_counts.txt

# FLOORPLAN
$(TOP_STAMPS)/floorplan: $(TOP_DIR)/1_synth.v $(TOP_TILE_VIEWS)/ntd_tile_ff.lib FORCE
	@scripts/content_stamp $@ $< $(TOP_SDC) $(TOP_SETTINGS) $(TOP_FLOORPLAN_SCRIPTS) \
	    $(TOP_TILE_VIEWS)/ntd_tile.lef $(TOP_TILE_VIEWS)/ntd_tile_ss.lib $(TOP_TILE_VIEWS)/ntd_tile_ff.lib

$(TOP_DIR)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(call top_run,$(TOP_PNR) flow/top/floorplan.tcl,2_floorplan)
	@cat $(TOP_REPORTS)/2_floorplan_summary.txt

# PLACEMENT
$(TOP_STAMPS)/place: $(TOP_DIR)/2_floorplan.odb FORCE
	@scripts/content_stamp $@ $< $(TOP_SDC) $(TOP_SETTINGS) flow/top/place.tcl flow/top/scan_stitch.tcl tools/top_settings.tcl \
	    $(TOP_TILE_VIEWS)/ntd_tile_ss.lib $(TOP_TILE_VIEWS)/ntd_tile_ff.lib

$(TOP_DIR)/3_place.odb: $(TOP_STAMPS)/place
	$(call top_run,$(TOP_PNR) flow/top/place.tcl,3_place)
	@cat $(TOP_REPORTS)/3_place_summary.txt

$(TOP_STAMPS)/picture: $(TOP_DIR)/3_place.odb FORCE
	@scripts/content_stamp $@ $(TOP_DIR)/3_place.def flow/top/picture.tcl

$(TOP_DIR)/top_place.png: $(TOP_STAMPS)/picture
	$(call top_run,LAYOUT_DEF=$(TOP_DIR)/3_place.def LAYOUT_IMAGE=$@ $(TOP_PICTURE) flow/top/picture.tcl,3_picture)

# CLOCK TREE
# laypnr's tree builder takes a slew aim at the registers and a skew bound,
# which keeps the port registers near the mean arrival.
TOP_CTS_ARGS = -max_slew 50 -max_skew 30

$(TOP_STAMPS)/cts: $(TOP_DIR)/3_place.odb FORCE
	@mkdir -p $(TOP_STAMPS) && echo '$(TOP_CTS_ARGS)' > $(TOP_STAMPS)/cts_args
	@scripts/content_stamp $@ $< $(TOP_SDC) $(TOP_SETTINGS) flow/top/cts.tcl \
	    $(TOP_TILE_VIEWS)/ntd_tile_ss.lib $(TOP_TILE_VIEWS)/ntd_tile_ff.lib $(TOP_STAMPS)/cts_args

$(TOP_DIR)/4_cts.odb: $(TOP_STAMPS)/cts
	$(call top_run,CTS_ARGS="$(TOP_CTS_ARGS)" $(TOP_PNR) flow/top/cts.tcl,4_cts)
	@cat $(TOP_REPORTS)/4_cts_summary.txt

# ROUTING
$(TOP_STAMPS)/route: $(TOP_DIR)/4_cts.odb FORCE
	@scripts/content_stamp $@ $< $(TOP_SDC) $(TOP_SETTINGS) flow/top/route.tcl

$(TOP_DIR)/5_route.odb: $(TOP_STAMPS)/route
	$(call top_run,$(TOP_PNR) flow/top/route.tcl,5_route)
	@cat $(TOP_REPORTS)/5_route_summary.txt

# ECO
# Router sessions of one corner each: timing at FF, repairs at SS, FF, SS
# and SS, and a verification at FF and SS. Each verification that finds a
# violation is followed by a repair at SS and FF and another verification,
# until one is clean; the script stops the stage after two such rounds. A
# session with nothing to repair changes nothing. Each session times on
# the extracted parasitics of its input, and one that changes the wires
# leaves a DEF, which is extracted before the next. The repairs keep hold
# 3 ps above 0 and data slews 1% under their limit, the largest gaps that
# remained between the flow's timer on these parasitics and sign-off
# (timer-gap-1); with the router's own extraction they had needed 10 ps
# and 5% (top-signoff-4).
TOP_ECO_MARGINS = ECO_HOLD_MARGIN=3 ECO_SLEW_MARGIN=1
TOP_ECO = $(TOP_ECO_MARGINS) $(TOP_PNR) flow/top/eco.tcl

$(TOP_STAMPS)/route_ext: $(TOP_DIR)/5_route.odb FORCE
	@scripts/content_stamp $@ $(TOP_DIR)/5_route.def flow/top/extract.tcl $(TOP_TILE_VIEWS)/ntd_tile.lef

$(TOP_DIR)/5_route_ext.spef: $(TOP_STAMPS)/route_ext
	$(call top_run,LAYOUT_DEF=$(TOP_DIR)/5_route.def LAYOUT_SPEF=$@ $(TOP_EXTRACT),5_route_ext)

$(TOP_STAMPS)/eco: $(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route_ext.spef FORCE
	@mkdir -p $(TOP_STAMPS) && echo '$(TOP_ECO_MARGINS)' > $(TOP_STAMPS)/eco_args
	@scripts/content_stamp $@ $< $(TOP_DIR)/5_route_ext.spef $(TOP_SDC) $(TOP_SETTINGS) flow/top/eco.tcl \
	    flow/top/extract.tcl $(TOP_TILE_VIEWS)/ntd_tile_ss.lib $(TOP_TILE_VIEWS)/ntd_tile_ff.lib $(TOP_STAMPS)/eco_args

$(TOP_DIR)/5_eco.odb: $(TOP_STAMPS)/eco
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@session=1; while true; do \
	    echo "top: 5_eco_$$session"; \
	    ECO_SESSION=$$session $(TOP_ECO) > $(TOP_LOGS)/5_eco_$$session.log 2>&1 || \
	        { tail -40 $(TOP_LOGS)/5_eco_$$session.log; exit 1; }; \
	    if [ -f $(TOP_DIR)/5_eco_work.def ]; then \
	        LAYOUT_DEF=$(TOP_DIR)/5_eco_work.def LAYOUT_SPEF=$(TOP_DIR)/5_eco_work_ext.spef $(TOP_EXTRACT) \
	            > $(TOP_LOGS)/5_eco_$${session}_ext.log 2>&1 || { tail -20 $(TOP_LOGS)/5_eco_$${session}_ext.log; exit 1; }; \
	        rm $(TOP_DIR)/5_eco_work.def; \
	    fi; \
	    if [ -f $(TOP_REPORTS)/5_eco_verdict.txt ] && grep -qx clean $(TOP_REPORTS)/5_eco_verdict.txt; then break; fi; \
	    session=$$((session + 1)); \
	done
	@sed -n '/^nothing was repaired\|^5_eco.odb holds/,$$p' $(TOP_REPORTS)/5_eco.txt

# FINAL
# The final database is timed in each mode, one session a mode. The GDS
# takes the routed tile's layout.
$(TOP_STAMPS)/final: $(TOP_DIR)/5_eco.odb FORCE
	@scripts/content_stamp $@ $< $(TOP_SDC) $(TOP_SETTINGS) flow/top/final.tcl flow/top/final_timing.tcl \
	    flow/top/extract.tcl

$(TOP_DIR)/6_final.odb: $(TOP_STAMPS)/final
	$(call top_run,$(TOP_PNR) flow/top/final.tcl,6_final)
	$(call top_run,LAYOUT_DEF=$(TOP_DIR)/6_final.def LAYOUT_SPEF=$(TOP_DIR)/6_final.spef $(TOP_EXTRACT),6_final_ext)
	$(call top_run,MODE=func $(TOP_PNR) flow/top/final_timing.tcl,6_final_func)
	$(call top_run,MODE=shift $(TOP_PNR) flow/top/final_timing.tcl,6_final_shift)
	@cat $(TOP_REPORTS)/6_final_func_summary.txt
	@grep -E '^(setup|hold)_(wns|tns)' $(TOP_REPORTS)/6_final_shift_summary.txt | sed 's/^/shift_/'

# The GDS and the picture follow the content of the final DEF, the tile's
# GDS and their scripts, as the stages do.
$(TOP_STAMPS)/stream: $(TOP_DIR)/6_final.odb $(TOP_TILE_GDS) FORCE
	@scripts/content_stamp $@ $(TOP_DIR)/6_final.def $(TOP_TILE_GDS) flow/top/stream.py

$(TOP_STAMPS)/picture_route: $(TOP_DIR)/6_final.odb FORCE
	@scripts/content_stamp $@ $(TOP_DIR)/6_final.def flow/top/picture_route.tcl

$(TOP_DIR)/6_final.gds: $(TOP_STAMPS)/stream
	$(call top_run,$(TOP_ENV) TILE_GDS=$(TOP_TILE_GDS) klayout -zz -r flow/top/stream.py,6_stream)

$(TOP_DIR)/top_route.png: $(TOP_STAMPS)/picture_route
	$(call top_run,LAYOUT_DEF=$(TOP_DIR)/6_final.def LAYOUT_IMAGE=$@ $(TOP_PICTURE) flow/top/picture_route.tcl,6_picture)

# ABSTRACT
# The timing views are written one corner a session, from constraints
# without drivers and derates: a driver would count into every arc, and the
# chip derates the views itself.
$(TOP_STAMPS)/abstract: $(TOP_DIR)/6_final.odb FORCE
	@scripts/content_stamp $@ $< $(TOP_SDC) $(TOP_SETTINGS) \
	    flow/top/abstract_lef.tcl flow/top/abstract_timing.tcl

$(TOP_ABSTRACT)/sdc/ntd_top_func.sdc: $(TOP_STAMPS)/abstract
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' constraints/ntd_top.sdc > $(@D)/ntd_top.sdc
	cp constraints/ntd_top_func.sdc $@

$(TOP_ABSTRACT)/ntd_top.lef: $(TOP_STAMPS)/abstract
	$(call top_run,$(TOP_PNR) flow/top/abstract_lef.tcl,7_abstract_lef)

$(TOP_ABSTRACT)/ntd_top_%.lib: $(TOP_ABSTRACT)/sdc/ntd_top_func.sdc
	$(call top_run,CORNER=$* $(TOP_PNR) flow/top/abstract_timing.tcl,7_abstract_$*)
