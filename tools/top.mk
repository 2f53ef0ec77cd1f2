# PATHS
TOP_DIR ?= build/ntd_top
TOP_LOGS = $(TOP_DIR)/logs
TOP_STAMPS = $(TOP_DIR)/stamps
TOP_REPORTS = $(TOP_DIR)/reports
TOP_TILE_VIEWS ?= build/ntd_tile/abstract
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

TOP_RTL ?= $(wildcard rtl/*.sv)
TOP_SDC = constraints/ntd_top.sdc constraints/ntd_top_func.sdc constraints/ntd_top_shift.sdc
TOP_SETTINGS = flow/top/libraries.tcl flow/top/reports.tcl
TOP_FLOORPLAN_SCRIPTS = flow/top/floorplan.tcl flow/top/macros.tcl flow/top/taps.tcl \
	flow/top/power_grid.tcl flow/top/pins.tcl flow/top/scan_swap.tcl

# TOOLS
# Every tool runs on 4 threads; the synthesis script sets its own count.
TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_REPORTS) \
	TILE_ABSTRACT_DIR=$(TOP_TILE_VIEWS) TILE_LIB=$(TOP_TILE_VIEWS)/ntd_tile_ss.lib \
	TILE_LEF=$(TOP_TILE_VIEWS)/ntd_tile.lef
TOP_SYNTH = $(TOP_ENV) gatesyn tools/synth_top.tcl $(TOP_DIR)
TOP_PNR = $(TOP_ENV) laypnr -threads 4 -exit
TOP_PICTURE = $(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_init -exit

# Runs a command into a log, and shows the log's end when it fails.
define top_run
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	@echo "top: $(2)"
	@$(1) > $(TOP_LOGS)/$(2).log 2>&1 || (tail -30 $(TOP_LOGS)/$(2).log; exit 1)
endef

.PHONY: top_synth top_floorplan top_place FORCE
FORCE:

top_synth: $(TOP_DIR)/1_synth.v
top_floorplan: $(TOP_DIR)/2_floorplan.odb
top_place: $(TOP_DIR)/3_place.odb $(TOP_DIR)/top_place.png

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
	@scripts/content_stamp $@ $< $(TOP_SDC) $(TOP_SETTINGS) flow/top/place.tcl flow/top/scan_stitch.tcl \
	    $(TOP_TILE_VIEWS)/ntd_tile_ss.lib $(TOP_TILE_VIEWS)/ntd_tile_ff.lib

$(TOP_DIR)/3_place.odb: $(TOP_STAMPS)/place
	$(call top_run,$(TOP_PNR) flow/top/place.tcl,3_place)
	@cat $(TOP_REPORTS)/3_place_summary.txt

$(TOP_DIR)/top_place.png: $(TOP_DIR)/3_place.odb flow/top/picture.tcl
	$(call top_run,LAYOUT_DEF=$(TOP_DIR)/3_place.def LAYOUT_IMAGE=$@ $(TOP_PICTURE) flow/top/picture.tcl,3_picture)
