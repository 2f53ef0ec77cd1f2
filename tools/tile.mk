# PATHS
TILE_DIR ?= build/ntd_tile
TILE_LOGS = $(TILE_DIR)/logs
TILE_STAMPS = $(TILE_DIR)/stamps
TILE_ABSTRACT = $(TILE_DIR)/abstract
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

TILE_RTL ?= rtl/ntd_tile.sv rtl/ntd_tile_io.sv rtl/ntd_lane.sv rtl/ntd_act_regs.sv \
           rtl/ntd_requant.sv rtl/ntd_tile_ctrl.sv rtl/ntd_clock_gate.sv
TILE_SDC = constraints/ntd_tile.sdc constraints/ntd_tile_func.sdc constraints/ntd_tile_shift.sdc
TILE_SETTINGS = flow/tile/libraries.tcl flow/tile/reports.tcl

# TOOLS
# Every tool runs on 4 threads; the synthesis script sets its own count.
TILE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TILE_DIR) REPORTS_DIR=$(TILE_DIR)/reports
TILE_SYNTH = $(TILE_ENV) gatesyn tools/synth_tile.tcl $(TILE_DIR)
TILE_PNR = $(TILE_ENV) laypnr -threads 4 -exit
TILE_PICTURE = $(TILE_ENV) QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -exit

# Runs a command into a log, and shows the log's end when it fails.
define tile_run
	@mkdir -p $(TILE_LOGS) $(TILE_DIR)/reports
	@echo "tile: $(2)"
	@$(1) > $(TILE_LOGS)/$(2).log 2>&1 || (tail -30 $(TILE_LOGS)/$(2).log; exit 1)
endef

.PHONY: tile_synth tile_floorplan tile_place tile_scan tile_cts tile_route tile_eco tile_final tile_abstract FORCE
FORCE:

tile_synth: $(TILE_DIR)/1_synth.v
tile_floorplan: $(TILE_DIR)/2_floorplan.odb
tile_place: $(TILE_DIR)/3_place.odb $(TILE_DIR)/tile_place.png
tile_scan: $(TILE_DIR)/3_scan.odb
tile_cts: $(TILE_DIR)/4_cts.odb
tile_route: $(TILE_DIR)/5_route.odb
tile_eco: $(TILE_DIR)/5_eco.odb
tile_final: $(TILE_DIR)/6_final.gds $(TILE_DIR)/tile_route.png
tile_abstract: $(TILE_ABSTRACT)/ntd_tile.lef \
               $(TILE_ABSTRACT)/ntd_tile_ss.lib \
               $(TILE_ABSTRACT)/ntd_tile_ff.lib \
               $(TILE_ABSTRACT)/ntd_tile_tt.lib

# SYNTHESIS
# A stamp is rewritten only when the content of its inputs changes, so a
# stage reruns on content and not on file dates.
$(TILE_STAMPS)/synth: FORCE
	@scripts/content_stamp $@ $(TILE_RTL) $(TILE_SDC) tools/synth_tile.tcl

$(TILE_DIR)/1_synth.v: $(TILE_STAMPS)/synth
	$(call tile_run,$(TILE_SYNTH) $(TILE_RTL),1_synth)
	@cat $(TILE_DIR)/synth_counts.txt

# FLOORPLAN
$(TILE_STAMPS)/floorplan: $(TILE_DIR)/1_synth.v FORCE
	@scripts/content_stamp $@ $< $(TILE_SDC) $(TILE_SETTINGS) flow/tile/floorplan.tcl \
	    flow/tile/taps.tcl flow/tile/power_grid.tcl flow/tile/pins.tcl flow/tile/scan_swap.tcl \
	    flow/tile/spares.tcl flow/spares.tcl

$(TILE_DIR)/2_floorplan.odb: $(TILE_STAMPS)/floorplan
	$(call tile_run,$(TILE_PNR) flow/tile/floorplan.tcl,2_floorplan)
	@cat $(TILE_DIR)/reports/2_floorplan_summary.txt

# PLACEMENT
$(TILE_STAMPS)/place: $(TILE_DIR)/2_floorplan.odb FORCE
	@scripts/content_stamp $@ $< $(TILE_SDC) $(TILE_SETTINGS) flow/tile/place.tcl

$(TILE_DIR)/3_place.odb: $(TILE_STAMPS)/place
	$(call tile_run,$(TILE_PNR) flow/tile/place.tcl,3_place)
	@cat $(TILE_DIR)/reports/3_place_summary.txt

$(TILE_STAMPS)/picture: $(TILE_DIR)/3_place.odb FORCE
	@scripts/content_stamp $@ $(TILE_DIR)/3_place.def flow/tile/picture.tcl

$(TILE_DIR)/tile_place.png: $(TILE_STAMPS)/picture
	$(call tile_run,$(TILE_PICTURE) flow/tile/picture.tcl,3_picture)

# SCAN CHAINS
$(TILE_STAMPS)/scan: $(TILE_DIR)/3_place.odb FORCE
	@scripts/content_stamp $@ $< $(TILE_SDC) $(TILE_SETTINGS) flow/tile/scan.tcl

$(TILE_DIR)/3_scan.odb: $(TILE_STAMPS)/scan
	$(call tile_run,$(TILE_PNR) flow/tile/scan.tcl,3_scan)
	@cat $(TILE_DIR)/reports/scan_chains.txt $(TILE_DIR)/reports/3_scan_summary.txt

# CLOCK TREE
# laypnr's tree builder takes a slew aim at the registers and a skew bound,
# which keeps it from spending skew on timing.
TILE_CTS_ARGS = -max_slew 50 -max_skew 25

$(TILE_STAMPS)/cts: $(TILE_DIR)/3_scan.odb FORCE
	@mkdir -p $(TILE_STAMPS) && echo '$(TILE_CTS_ARGS)' > $(TILE_STAMPS)/cts_args
	@scripts/content_stamp $@ $< $(TILE_SDC) $(TILE_SETTINGS) flow/tile/cts.tcl $(TILE_STAMPS)/cts_args

$(TILE_DIR)/4_cts.odb: $(TILE_STAMPS)/cts
	$(call tile_run,CTS_ARGS="$(TILE_CTS_ARGS)" $(TILE_PNR) flow/tile/cts.tcl,4_cts)
	@cat $(TILE_DIR)/reports/4_cts_summary.txt

# ROUTING
$(TILE_STAMPS)/route: $(TILE_DIR)/4_cts.odb FORCE
	@scripts/content_stamp $@ $< $(TILE_SDC) $(TILE_SETTINGS) flow/tile/route.tcl

$(TILE_DIR)/5_route.odb: $(TILE_STAMPS)/route
	$(call tile_run,$(TILE_PNR) flow/tile/route.tcl,5_route)
	@cat $(TILE_DIR)/reports/5_route_summary.txt

# ECO
# Router sessions of one corner each: timing at FF, repairs at SS, FF and
# SS, and a verification at FF and SS. Each verification that finds a
# violation is followed by a repair at SS and FF and another verification,
# until one is clean; the script stops the stage after two such rounds. A
# session with nothing to repair changes nothing.
TILE_ECO = $(TILE_PNR) flow/tile/eco.tcl

$(TILE_STAMPS)/eco: $(TILE_DIR)/5_route.odb FORCE
	@scripts/content_stamp $@ $< $(TILE_DIR)/5_route.spef $(TILE_SDC) $(TILE_SETTINGS) flow/tile/eco.tcl

$(TILE_DIR)/5_eco.odb: $(TILE_STAMPS)/eco
	$(call tile_run,ECO_SESSION=1 $(TILE_ECO),5_eco_1)
	$(call tile_run,ECO_SESSION=2 $(TILE_ECO),5_eco_2)
	$(call tile_run,ECO_SESSION=3 $(TILE_ECO),5_eco_3)
	$(call tile_run,ECO_SESSION=4 $(TILE_ECO),5_eco_4)
	@session=5; while true; do \
	    for step in verify-or-repair second; do \
	        echo "tile: 5_eco_$$session"; \
	        ECO_SESSION=$$session $(TILE_ECO) > $(TILE_LOGS)/5_eco_$$session.log 2>&1 || \
	            { tail -40 $(TILE_LOGS)/5_eco_$$session.log; exit 1; }; \
	        session=$$((session + 1)); \
	    done; \
	    grep -qx clean $(TILE_DIR)/reports/5_eco_verdict.txt && break; \
	done
	@sed -n '/^nothing was repaired\|^5_eco.odb holds/,$$p' $(TILE_DIR)/reports/5_eco.txt

# ECO VERIFICATION, NEGATIVE
# The ECO is run on a routed tile with a setup miss that no repair may
# touch, and must stop after its further rounds with the miss named.
TILE_ECO_NEGATIVE = $(BUILD)/checks/negative/tile_eco

.PHONY: eco-check-negative
eco-check-negative: $(TILE_DIR)/5_route.odb
	@rm -rf $(TILE_ECO_NEGATIVE) && mkdir -p $(TILE_ECO_NEGATIVE)/reports $(TILE_ECO_NEGATIVE)/logs
	@PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_IN=$(TILE_DIR) LAYOUT_OUT=$(TILE_ECO_NEGATIVE) \
	    laypnr -threads 4 -exit tools/eco_negative.tcl > $(TILE_ECO_NEGATIVE)/logs/bad_input.log 2>&1 || \
	    { tail -20 $(TILE_ECO_NEGATIVE)/logs/bad_input.log; exit 1; }
	@session=1; while true; do \
	    if ! PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TILE_ECO_NEGATIVE) REPORTS_DIR=$(TILE_ECO_NEGATIVE)/reports \
	        ECO_SESSION=$$session laypnr -threads 4 -exit flow/tile/eco.tcl \
	        > $(TILE_ECO_NEGATIVE)/logs/5_eco_$$session.log 2>&1; then \
	        if grep -q "violations left after" $(TILE_ECO_NEGATIVE)/logs/5_eco_$$session.log; then \
	            echo "eco verification: the bad tile stopped at session $$session, as it must:"; \
	            grep -A6 "violations left after" $(TILE_ECO_NEGATIVE)/logs/5_eco_$$session.log | head -8; exit 0; \
	        fi; \
	        echo "eco verification: session $$session failed for another reason"; \
	        tail -20 $(TILE_ECO_NEGATIVE)/logs/5_eco_$$session.log; exit 1; \
	    fi; \
	    if [ -f $(TILE_ECO_NEGATIVE)/reports/5_eco_verdict.txt ] && grep -qx clean $(TILE_ECO_NEGATIVE)/reports/5_eco_verdict.txt; then \
	        echo "eco verification: the bad tile passed"; exit 1; \
	    fi; \
	    session=$$((session + 1)); \
	done

# FINAL
# The final database is timed in each mode, one session a mode.
$(TILE_STAMPS)/final: $(TILE_DIR)/5_eco.odb FORCE
	@scripts/content_stamp $@ $< $(TILE_SDC) $(TILE_SETTINGS) flow/tile/final.tcl flow/tile/final_timing.tcl

$(TILE_DIR)/6_final.odb: $(TILE_STAMPS)/final
	$(call tile_run,$(TILE_PNR) flow/tile/final.tcl,6_final)
	$(call tile_run,MODE=func $(TILE_PNR) flow/tile/final_timing.tcl,6_final_func)
	$(call tile_run,MODE=shift $(TILE_PNR) flow/tile/final_timing.tcl,6_final_shift)
	@tail -n +3 $(TILE_DIR)/reports/6_final_func_summary.txt
	@grep -E '^(setup|hold)' $(TILE_DIR)/reports/6_final_shift_summary.txt | sed 's/^/shift_/'

# The GDS and the picture follow the content of the final DEF and their
# scripts, as the stages do.
$(TILE_STAMPS)/stream: $(TILE_DIR)/6_final.odb FORCE
	@scripts/content_stamp $@ $(TILE_DIR)/6_final.def flow/tile/stream.py

$(TILE_STAMPS)/picture_route: $(TILE_DIR)/6_final.odb FORCE
	@scripts/content_stamp $@ $(TILE_DIR)/6_final.def flow/tile/picture_route.tcl

$(TILE_DIR)/6_final.gds: $(TILE_STAMPS)/stream
	$(call tile_run,$(TILE_ENV) klayout -zz -r flow/tile/stream.py,6_stream)

$(TILE_DIR)/tile_route.png: $(TILE_STAMPS)/picture_route
	$(call tile_run,$(TILE_PICTURE) flow/tile/picture_route.tcl,6_picture)

# ABSTRACT
# The timing views are written one corner a session, from constraints
# without drivers and derates: a driver would count into every arc, and the
# top derates the views itself.
$(TILE_STAMPS)/abstract: $(TILE_DIR)/6_final.odb FORCE
	@scripts/content_stamp $@ $< $(TILE_SDC) $(TILE_SETTINGS) \
	    flow/tile/abstract_lef.tcl flow/tile/abstract_timing.tcl

$(TILE_ABSTRACT)/sdc/ntd_tile_func.sdc: $(TILE_STAMPS)/abstract
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' constraints/ntd_tile.sdc > $(@D)/ntd_tile.sdc
	cp constraints/ntd_tile_func.sdc $@

$(TILE_ABSTRACT)/ntd_tile.lef: $(TILE_STAMPS)/abstract
	$(call tile_run,$(TILE_PNR) flow/tile/abstract_lef.tcl,7_abstract_lef)

$(TILE_ABSTRACT)/ntd_tile_%.lib: $(TILE_ABSTRACT)/sdc/ntd_tile_func.sdc
	$(call tile_run,CORNER=$* $(TILE_PNR) flow/tile/abstract_timing.tcl,7_abstract_$*)
