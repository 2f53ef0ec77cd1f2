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

.PHONY: tile_synth tile_floorplan tile_place tile_abstract FORCE
FORCE:

tile_synth: $(TILE_DIR)/1_synth.v
tile_floorplan: $(TILE_DIR)/2_floorplan.odb
tile_place: $(TILE_DIR)/3_place.odb $(TILE_DIR)/tile_place.png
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
	    flow/tile/taps.tcl flow/tile/power_grid.tcl flow/tile/pins.tcl flow/tile/scan_swap.tcl

$(TILE_DIR)/2_floorplan.odb: $(TILE_STAMPS)/floorplan
	$(call tile_run,$(TILE_PNR) flow/tile/floorplan.tcl,2_floorplan)
	@cat $(TILE_DIR)/reports/2_floorplan_summary.txt

# PLACEMENT
$(TILE_STAMPS)/place: $(TILE_DIR)/2_floorplan.odb FORCE
	@scripts/content_stamp $@ $< $(TILE_SDC) $(TILE_SETTINGS) flow/tile/place.tcl

$(TILE_DIR)/3_place.odb: $(TILE_STAMPS)/place
	$(call tile_run,$(TILE_PNR) flow/tile/place.tcl,3_place)
	@cat $(TILE_DIR)/reports/3_place_summary.txt

$(TILE_DIR)/tile_place.png: $(TILE_DIR)/3_place.odb flow/tile/picture.tcl
	$(call tile_run,$(TILE_PICTURE) flow/tile/picture.tcl,3_picture)

# ABSTRACT
# The timing views are written one corner a session, from constraints
# without drivers and derates: a driver would count into every arc, and the
# top derates the views itself.
$(TILE_STAMPS)/abstract: $(TILE_DIR)/3_place.odb FORCE
	@scripts/content_stamp $@ $< $(TILE_SDC) $(TILE_SETTINGS) \
	    flow/tile/abstract_lef.tcl flow/tile/abstract_timing.tcl

$(TILE_ABSTRACT)/sdc/ntd_tile_func.sdc: $(TILE_STAMPS)/abstract
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_timing_derate/d' constraints/ntd_tile.sdc > $(@D)/ntd_tile.sdc
	cp constraints/ntd_tile_func.sdc $@

$(TILE_ABSTRACT)/ntd_tile.lef: $(TILE_STAMPS)/abstract
	$(call tile_run,$(TILE_PNR) flow/tile/abstract_lef.tcl,4_abstract_lef)

$(TILE_ABSTRACT)/ntd_tile_%.lib: $(TILE_ABSTRACT)/sdc/ntd_tile_func.sdc
	$(call tile_run,CORNER=$* $(TILE_PNR) flow/tile/abstract_timing.tcl,4_abstract_$*)
