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
include tools/flat.mk
include tools/reset.mk
include tools/scan.mk
include tools/handoff.mk
include tools/eco_metal.mk
include scripts/checks.mk

.PHONY: help ci lock bench coverage mutants flow layout place early floorplan-check floorplan-check-negative equivalence own-checks signoff handoff clean FORCE

help:
	@echo "make ci               the checks of every landing (the test command)"
	@echo "make bench            both testbenches under sign-off's bench check"
	@echo "make coverage         line and branch coverage of both testbenches"
	@echo "make place            synthesis and placement of the tile, then the top"
	@echo "make flow             both levels through detailed routing to GDS"
	@echo "make early            sign-off's early checks on each placed level"
	@echo "make floorplan-check  placed designs against the floorplan and scan targets"
	@echo "make equivalence      the last netlist of each level against its RTL"
	@echo "make handoff          GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"
	@echo "make own-checks       the project's own checks on the routed levels"
	@echo "make eco-metal        a metal-only change on the spare cells of LEVEL=tile or top (eco/LEVEL_trial)"
	@echo "make signoff          every level to GDS and its views, the whole sign-off under the release bars, then the own checks"

# SIGN-OFF GROUPS
lock:
	signoff lock

bench:
	signoff run signoff/ntd_tile.toml --only lock,design,bench --out $(BUILD)/signoff/ntd_tile.bench
	signoff run signoff/ntd_top.toml --only lock,design,bench --out $(BUILD)/signoff/ntd_top.bench

coverage:
	signoff run signoff/ntd_tile.toml --only coverage --out $(BUILD)/signoff/ntd_tile.coverage
	signoff run signoff/ntd_top.toml --only coverage --out $(BUILD)/signoff/ntd_top.coverage

mutants:
	signoff run signoff/ntd_tile.toml --only mutants -j 8 --out $(BUILD)/signoff/ntd_tile.mutants
	signoff run signoff/ntd_top.toml --only mutants -j 8 --out $(BUILD)/signoff/ntd_top.mutants

# FLOW
# The tile goes to GDS first, since the top is placed against its routed
# abstract. CI takes both levels through detailed routing to GDS.
place: tile_place top_place

flow: tile_final tile_abstract top_final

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
# Both levels' views for the shader core's owner and the chip, built
# under build/handoff from the final layouts. The LEF, Liberty and tile
# pin order are copied into views/ to be committed.
handoff: handoff-views

# OWN CHECKS
# What the sign-off command does not measure, each with a twin that must
# fail on a bad input. Every check runs, and the target fails at the end
# if any of them failed.
OWN_CHECKS := scan_flush reset-x flat-timing clock-check crossing-check \
	utilization-check cells-check
OWN_NEGATIVES := scan_flush_negative reset-x-negative flat-timing-negative \
	clock-check-negative crossing-check-negative utilization-check-negative \
	cells-check-negative eco-check-negative
OWN_CHECKS += liberty-check lef-check pin-order-check
OWN_NEGATIVES += liberty-check-negative lef-check-negative pin-order-check-negative

own-checks: layout
	@failed=""; for check in $(OWN_CHECKS) $(OWN_NEGATIVES); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# WHOLE SIGN-OFF
# One level at a time, the tile first, since the top's levels check reads
# the tile's run. The hand-off views are built first, since the rebuilt
# check compares them with views/. The own checks run whatever the verdict.
# The release bars apply, so that a release commit is signed off by this
# one command; SIGNOFF_FLAGS= runs the sign-off without them.
SIGNOFF_FLAGS ?= --release
signoff: layout handoff-built
	@status=0; \
	signoff run signoff/ntd_tile.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ntd_tile || status=1; \
	signoff run signoff/ntd_top.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ntd_top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# LANDING CHECKS
CI_CHECKS := lock bench coverage mutants flow early floorplan-check floorplan-check-negative \
	gate gate_negative equivalence tile_equivalence_negative own-checks

ci:
	@passed=0; for check in $(CI_CHECKS); do \
	    echo "=== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else echo "ci: $$check failed"; echo "ci: $$passed passed, 1 failed"; exit 1; fi; \
	done; echo "ci: $$passed passed, 0 failed"

clean:
	rm -rf $(BUILD)/ntd_tile $(BUILD)/ntd_top $(BUILD)/signoff $(BUILD)/flat $(BUILD)/reset $(BUILD)/scan $(BUILD)/checks

FORCE:
