SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
PYTHON := python3
PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
export PLATFORM_DIR

include tools/tile.mk
include tools/top.mk
include tools/gate.mk
include tools/eqcheck.mk

.PHONY: help ci lock bench mutants flow layout place early floorplan-check floorplan-check-negative equivalence signoff handoff clean FORCE

help:
	@echo "make ci               the checks of every landing (the test command)"
	@echo "make bench            both testbenches under sign-off's bench check"
	@echo "make place            synthesis and placement of the tile, then the top"
	@echo "make early            sign-off's early checks on each placed level"
	@echo "make floorplan-check  placed designs against the floorplan and scan targets"
	@echo "make equivalence      the last netlist of each level against its RTL"
	@echo "make handoff          GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"
	@echo "make signoff          every level to GDS, then the whole sign-off"

# SIGN-OFF GROUPS
lock:
	signoff lock

bench:
	signoff run signoff/ntd_tile.toml --only lock,design,bench --out $(BUILD)/signoff/ntd_tile.bench
	signoff run signoff/ntd_top.toml --only lock,design,bench --out $(BUILD)/signoff/ntd_top.bench

mutants:
	signoff run signoff/ntd_tile.toml --only mutants -j 8 --out $(BUILD)/signoff/ntd_tile.mutants
	signoff run signoff/ntd_top.toml --only mutants -j 8 --out $(BUILD)/signoff/ntd_top.mutants

# FLOW
# The tile goes to GDS first, since the top is placed against its routed
# abstract. CI takes the top to placement only: its routing stage has not
# yet closed in a clean rebuild from the committed scripts.
place: tile_place top_place

flow: tile_final tile_abstract top_place

layout: tile_final tile_abstract top_final top_abstract

early: tile_place top_place
	signoff run signoff/ntd_tile.toml --early $(BUILD)/ntd_tile/3_place.def --out $(BUILD)/signoff/ntd_tile.early
	signoff run signoff/ntd_top.toml --early $(BUILD)/ntd_top/3_place.def --out $(BUILD)/signoff/ntd_top.early

floorplan-check: tile_place top_place
	grep -q notch $(BUILD)/ntd_top/reports/2_floorplan_summary.txt
	$(PYTHON) scripts/check_floorplan.py --level tile --def $(BUILD)/ntd_tile/3_place.def \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		--scripts $(wildcard flow/tile/*.tcl)
	$(PYTHON) scripts/check_floorplan.py --level top --def $(BUILD)/ntd_top/3_place.def \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
		$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(BUILD)/ntd_tile/abstract/ntd_tile.lef \
		--scripts $(wildcard flow/top/*.tcl) \
		--notch $$(awk '/^notch_um/ {gsub(/[(),]/, " "); print $$6, $$7}' $(BUILD)/ntd_top/reports/2_floorplan_summary.txt)

# One output pin moved by a track must fail the tile's floorplan check
floorplan-check-negative: tile_place
	$(PYTHON) -c "import re,sys; text=open('$(BUILD)/ntd_tile/3_place.def').read(); \
		text=re.sub(r'(- row_out_weights\[0\] .*?FIXED \( )(\d+)', lambda m: m.group(1)+str(int(m.group(2))+48), text, count=1, flags=re.S); \
		open('$(BUILD)/ntd_tile/moved_pin.def','w').write(text)"
	! $(PYTHON) scripts/check_floorplan.py --level tile --def $(BUILD)/ntd_tile/moved_pin.def \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# HAND-OFF VIEWS
# GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode,
# with the tile's pin order, for the shader-core integrator.
handoff: layout
	@for level in ntd_tile ntd_top; do \
	    mkdir -p $(BUILD)/handoff/$$level; \
	    cp $(BUILD)/$$level/6_final.gds $(BUILD)/$$level/6_final.v $(BUILD)/$$level/6_final.spef $(BUILD)/handoff/$$level/; \
	    cp $(BUILD)/$$level/abstract/$$level.lef $(BUILD)/$$level/abstract/$${level}_*.lib $(BUILD)/handoff/$$level/; \
	    cp constraints/$$level*.sdc $(BUILD)/handoff/$$level/; \
	done
	awk '/^PINS/,/^END PINS/' $(BUILD)/ntd_tile/6_final.def | grep -o '^ *- [^ ]*' | sed 's/^ *- //' > $(BUILD)/handoff/ntd_tile/pin_order.txt
	@ls $(BUILD)/handoff/*

# WHOLE SIGN-OFF
# One level at a time, the tile first, since the top's levels check reads
# the tile's run.
signoff: layout
	signoff run signoff/ntd_tile.toml -j 8 --out $(BUILD)/signoff/ntd_tile
	signoff run signoff/ntd_top.toml -j 4 --out $(BUILD)/signoff/ntd_top

# LANDING CHECKS
CI_CHECKS := lock bench mutants flow early floorplan-check floorplan-check-negative \
	gate gate_negative equivalence tile_equivalence_negative

ci:
	@passed=0; for check in $(CI_CHECKS); do \
	    echo "=== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else echo "ci: $$check failed"; echo "ci: $$passed passed, 1 failed"; exit 1; fi; \
	done; echo "ci: $$passed passed, 0 failed"

clean:
	rm -rf $(BUILD)/ntd_tile $(BUILD)/ntd_top $(BUILD)/signoff

FORCE:
