# PATHS
TOP_DIR ?= build/ntd_top
TILE_DIR ?= build/ntd_tile
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PYTHON ?= python3
SCAN_DIR = build/scan

# The routed netlists and chain listings of both levels. SCAN_LAYOUTS may be
# emptied to run on copies without rebuilding the layouts.
SCAN_LAYOUTS ?= $(TOP_DIR)/6_final.odb $(TILE_DIR)/6_final.odb
SCAN_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
SCAN_TILE_NETLIST ?= $(TILE_DIR)/6_final.v
SCAN_TOP_CHAINS ?= $(TOP_DIR)/reports/scan_chains.txt
SCAN_TILE_CHAINS ?= $(TILE_DIR)/reports/scan_chains.txt
SCAN_BROKEN_PORT = scan_out[5]

SCAN_CELL_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
	SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
SCAN_MODELS = $(SCAN_CELL_MODELS) tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv

# TOOLS
# Poppy runs four-state from an unknown start with the cells' zero delays,
# on 4 threads.
SCAN_SIM = poppy sim --top ntd_top_scan_tb --threads 4 --build-threads 4 -nospecify --timescale 1ns/1ps

# Writes into folder $(1) the expected length and polarity of every chain,
# from the listings, or from the netlist while the top has no listing.
define scan_expect
	@rm -rf $(1)
	@mkdir -p $(1)
	@$(PYTHON) scripts/scan_expect.py --tile-chains $(SCAN_TILE_CHAINS) --top-chains $(SCAN_TOP_CHAINS) \
	    --top $(SCAN_TOP_NETLIST) --tile $(SCAN_TILE_NETLIST) --out $(1)/expected.f
endef

# Flushes the netlists in folder $(1) into its flush.log and prints the
# table. The simulator's exit status is kept in flush.status.
define scan_run
	@echo "scan: flush of $(1)"
	@$(SCAN_SIM) -f $(1)/expected.f $(SCAN_MODELS) $(1)/ntd_tile.v $(1)/ntd_top.v \
	    tb/ntd_top_scan_tb.sv > $(1)/flush.log 2>&1; echo $$? > $(1)/flush.status
	@sed -n '/^port /,/^scan: /p' $(1)/flush.log
endef

.PHONY: scan_flush scan_flush_negative

# FLUSH
# Passes only with a zero exit and every chain passed in the log, so a run
# that stops early fails.
scan_flush: $(SCAN_LAYOUTS)
	$(call scan_expect,$(SCAN_DIR)/flush)
	@$(PYTHON) scripts/scan_netlist.py --top $(SCAN_TOP_NETLIST) --tile $(SCAN_TILE_NETLIST) --out $(SCAN_DIR)/flush
	$(call scan_run,$(SCAN_DIR)/flush)
	@if [ "$$(cat $(SCAN_DIR)/flush/flush.status)" != 0 ] || ! grep -q '^scan: 16 of 16 chains pass' $(SCAN_DIR)/flush/flush.log; then \
	    tail -5 $(SCAN_DIR)/flush/flush.log; echo "scan: flush failed, see $(SCAN_DIR)/flush/flush.log"; exit 1; \
	fi

# NEGATIVE
# One strip flop is cut out of $(SCAN_BROKEN_PORT)'s chain in a copy of the
# top. The flush must fail on that chain, one flop short, and on no other.
scan_flush_negative: $(SCAN_LAYOUTS)
	$(call scan_expect,$(SCAN_DIR)/negative)
	@$(PYTHON) scripts/scan_netlist.py --top $(SCAN_TOP_NETLIST) --tile $(SCAN_TILE_NETLIST) \
	    --out $(SCAN_DIR)/negative --break-port '$(SCAN_BROKEN_PORT)'
	$(call scan_run,$(SCAN_DIR)/negative)
	@expected=$$(sed -n 's/^+length_$(subst ],,$(subst scan_out[,,$(SCAN_BROKEN_PORT)))=//p' $(SCAN_DIR)/negative/expected.f); \
	if [ -z "$$expected" ] || [ "$$(cat $(SCAN_DIR)/negative/flush.status)" = 0 ] \
	    || ! grep -q '^scan: 15 of 16 chains pass' $(SCAN_DIR)/negative/flush.log \
	    || ! grep -Eq "^$(subst [,\[,$(SCAN_BROKEN_PORT)) +$$((expected - 1)) +$$expected .*FAIL" $(SCAN_DIR)/negative/flush.log; then \
	    echo "scan: the broken chain was not caught, see $(SCAN_DIR)/negative/flush.log"; exit 1; \
	fi; \
	echo "scan: $(SCAN_BROKEN_PORT) measured one flop short and failed, as it must"
