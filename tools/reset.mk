# PATHS
RESET_DIR = build/reset
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
TILE_DIR ?= build/ntd_tile
TOP_DIR ?= build/ntd_top
TILE_RTL ?= rtl/ntd_tile.sv rtl/ntd_tile_io.sv rtl/ntd_lane.sv rtl/ntd_act_regs.sv \
           rtl/ntd_requant.sv rtl/ntd_tile_ctrl.sv rtl/ntd_clock_gate.sv
TOP_RTL ?= $(wildcard rtl/*.sv)
RESET_SRAMS = tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
RESET_PENDING = signoff/pending

# CELL MODELS
# The kit models its cells at regular threshold only. The netlists also use
# the low and super-low threshold cells, which behave alike, so each model
# file is copied once a threshold with the cell names renamed.
RESET_KIT_CELLS = $(PLATFORM_DIR)/verilog/stdcell
RESET_CELL_FILES = asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 \
	asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101 \
	asap7sc7p5t_SIMPLE_RVT_TT_201020 empty
RESET_CELLS = $(RESET_DIR)/cells
RESET_CELL_MODELS = $(RESET_CELL_FILES:%=$(RESET_KIT_CELLS)/%.v) \
	$(RESET_CELL_FILES:%=$(RESET_CELLS)/%_L.v) \
	$(RESET_CELL_FILES:%=$(RESET_CELLS)/%_SL.v)
RESET_CLOCK_GATE = $(RESET_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(RESET_CELLS)/%_L.v: $(RESET_KIT_CELLS)/%.v
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(RESET_CELLS)/%_SL.v: $(RESET_KIT_CELLS)/%.v
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# TOOLS
# Poppy runs in four states, with every register unknown at the start.
# Netlists run without their specify blocks, so cells have no delay.
RESET_SIM = poppy sim --threads 4 --build-threads 4 --seed 1
RESET_NETLIST_OPTIONS = -nospecify
RESET_TIME = /usr/bin/time -f 'reset: %e s, %M kB'

# Runs bench $(2) on the files $(3) in folder $(1) with options $(4). It
# passes on exit 0 with the bench's pass line. A failure stops make unless
# signoff/pending lists the level's key $(5).
define reset_run
	@rm -rf $(RESET_DIR)/$(1)
	@mkdir -p $(RESET_DIR)/$(1)
	@printf '%s\n' $(3) > $(RESET_DIR)/$(1)/files.f
	@echo "reset: $(1)"
	@$(RESET_TIME) $(RESET_SIM) $(4) -f $(RESET_DIR)/$(1)/files.f --top $(2) \
	    > $(RESET_DIR)/$(1)/run.log 2>&1; \
	    status=$$?; grep -h 'RESET-X\|^reset:' $(RESET_DIR)/$(1)/run.log | tail -25; \
	    if [ $$status -eq 0 ] && grep -q '^RESET-X PASS' $(RESET_DIR)/$(1)/run.log; then \
	        echo PASS > $(RESET_DIR)/$(1)/verdict; exit 0; fi; \
	    echo FAIL > $(RESET_DIR)/$(1)/verdict; \
	    if grep -qE '^$(5)[[:space:]]' $(RESET_PENDING); then \
	        echo "reset: $(1) FAIL (exit $$status), open under $(5)"; \
	    else echo "reset: $(1) FAIL (exit $$status)"; exit 1; fi
endef

# Fails when the pending key $(1) is listed while the runs $(2) all pass.
define reset_stale_row
	@if grep -qE '^$(1)[[:space:]]' $(RESET_PENDING) && \
	    ! grep -qs FAIL $(2:%=$(RESET_DIR)/%/verdict); then \
	    echo "reset: $(1) is listed in $(RESET_PENDING) but its runs pass; remove the row"; exit 1; fi
endef

# Runs bench $(2) on the files $(3) in folder $(1), and passes only when the
# run fails with the control output $(4) unknown.
define reset_run_negative
	@mkdir -p $(RESET_DIR)/$(1)
	@printf '%s\n' $(3) > $(RESET_DIR)/$(1)/files.f
	@echo "reset: $(1)"
	@$(RESET_TIME) $(RESET_SIM) -f $(RESET_DIR)/$(1)/files.f --top $(2) \
	    > $(RESET_DIR)/$(1)/run.log 2>&1; \
	    status=$$?; grep -h 'RESET-X\|^reset:' $(RESET_DIR)/$(1)/run.log | tail -5; \
	    if [ $$status -eq 0 ]; then echo "reset: $(1) passed, but it must fail"; exit 1; fi; \
	    if ! grep -q "^RESET-X: $(4) is x" $(RESET_DIR)/$(1)/run.log; then \
	        echo "reset: $(1) failed without $(4) unknown"; exit 1; fi; \
	    echo "reset: $(1) failed (exit $$status) with $(4) unknown, as it must"
endef

.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-negative

reset-x: reset-x-rtl reset-x-netlist
	$(call reset_stale_row,ntd_tile_reset_x,ntd_tile_rtl ntd_tile_netlist)
	$(call reset_stale_row,ntd_top_reset_x,ntd_top_rtl ntd_top_netlist)

# RTL
reset-x-rtl:
	$(call reset_run,ntd_tile_rtl,ntd_tile_reset_tb,$(RESET_CLOCK_GATE) $(TILE_RTL) tb/ntd_tile_reset_tb.sv,,ntd_tile_reset_x)
	$(call reset_run,ntd_top_rtl,ntd_top_reset_tb,$(RESET_CLOCK_GATE) $(TOP_RTL) $(RESET_SRAMS) tb/ntd_top_reset_tb.sv,,ntd_top_reset_x)

# NETLISTS
# The top's netlist holds the tiles as instances, which the tile's netlist
# defines.
reset-x-netlist: $(TILE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb $(RESET_CELL_MODELS)
	$(call reset_run,ntd_tile_netlist,ntd_tile_reset_tb,$(RESET_CELL_MODELS) \
	    $(TILE_DIR)/6_final.v tb/ntd_tile_reset_tb.sv,$(RESET_NETLIST_OPTIONS),ntd_tile_reset_x)
	$(call reset_run,ntd_top_netlist,ntd_top_reset_tb,$(RESET_CELL_MODELS) $(RESET_SRAMS) \
	    $(TOP_DIR)/6_final.v $(TILE_DIR)/6_final.v tb/ntd_top_reset_tb.sv,$(RESET_NETLIST_OPTIONS),ntd_top_reset_x)

# NEGATIVE RUNS
# Each copy of the RTL loses the reset of one valid register. At the top,
# res_valid then holds its unknown value for good. In the tile, res_out_valid
# is unknown while reset acts and is set again by its inputs after.
RESET_NEGATIVE = $(RESET_DIR)/negative

reset-x-negative:
	@rm -rf $(RESET_NEGATIVE)
	@mkdir -p $(RESET_NEGATIVE)/rtl
	@sed "/^ *out_valid <= 1'b0;/d" rtl/ntd_result.sv > $(RESET_NEGATIVE)/rtl/ntd_result.sv
	@sed "/^ *res_out_valid <= 1'b0;/d" rtl/ntd_tile_io.sv > $(RESET_NEGATIVE)/rtl/ntd_tile_io.sv
	@for unit in ntd_result ntd_tile_io; do \
	    if cmp -s rtl/$$unit.sv $(RESET_NEGATIVE)/rtl/$$unit.sv; then echo "reset: no reset removed in $$unit"; exit 1; fi; \
	    diff rtl/$$unit.sv $(RESET_NEGATIVE)/rtl/$$unit.sv || true; \
	done
	$(call reset_run_negative,negative/ntd_top_rtl,ntd_top_reset_tb,$(RESET_CLOCK_GATE) \
	    $(subst rtl/ntd_result.sv,$(RESET_NEGATIVE)/rtl/ntd_result.sv,$(TOP_RTL)) $(RESET_SRAMS) tb/ntd_top_reset_tb.sv,res_valid)
	@grep -q '^RESET-X: res_valid is still x at the end' $(RESET_DIR)/negative/ntd_top_rtl/run.log \
	    || (echo "reset: res_valid did not stay unknown to the end"; exit 1)
	$(call reset_run_negative,negative/ntd_tile_rtl,ntd_tile_reset_tb,$(RESET_CLOCK_GATE) \
	    $(subst rtl/ntd_tile_io.sv,$(RESET_NEGATIVE)/rtl/ntd_tile_io.sv,$(TILE_RTL)) tb/ntd_tile_reset_tb.sv,res_out_valid)
