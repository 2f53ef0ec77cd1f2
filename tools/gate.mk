# PATHS
GATE_DIR = build/gate
GATE_MODES = func shift
GATE_TILE_STAGE = 3_place
GATE_TOP_STAGE = 3_place
PYTHON ?= python3

# TOOLS
# laypnr runs the gate; openroad -threads 4 -no_init -exit takes the same
# script. Each mode gets a session of its own.
GATE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(GATE_DIR) TILE_ABSTRACT_DIR=build/ntd_tile/abstract
GATE_PNR = laypnr -threads 4 -exit

# Measures level $(1) at stage $(3) in mode $(2) into its metrics file.
# The metrics of an earlier run are removed first, so a session that stops
# leaves none.
define gate_run
	@mkdir -p $(GATE_DIR)
	@rm -f $(GATE_DIR)/$(1)_$(2).metrics
	@echo "gate: $(1) $(2)"
	@$(GATE_ENV) DESIGN_NAME=$(1) MODE=$(2) DEF_FILE=build/$(1)/$(3).def \
	    METRICS_FILE=$(GATE_DIR)/$(1)_$(2).metrics $(GATE_PNR) flow/gate.tcl \
	    > $(GATE_DIR)/$(1)_$(2).log 2>&1 || (tail -30 $(GATE_DIR)/$(1)_$(2).log; exit 1)
	@cat $(GATE_DIR)/$(1)_$(2).metrics
endef

.PHONY: gate tile_gate top_gate gate_negative

gate: tile_gate top_gate

tile_gate: $(TILE_DIR)/$(GATE_TILE_STAGE).odb
	$(call gate_run,ntd_tile,func,$(GATE_TILE_STAGE))
	$(call gate_run,ntd_tile,shift,$(GATE_TILE_STAGE))
	$(PYTHON) scripts/check_gate.py --pending signoff/pending $(GATE_MODES:%=$(GATE_DIR)/ntd_tile_%.metrics)

top_gate: $(TOP_DIR)/$(GATE_TOP_STAGE).odb tile_abstract
	$(call gate_run,ntd_top,func,$(GATE_TOP_STAGE))
	$(call gate_run,ntd_top,shift,$(GATE_TOP_STAGE))
	$(PYTHON) scripts/check_gate.py --pending signoff/pending $(GATE_MODES:%=$(GATE_DIR)/ntd_top_%.metrics)

# NEGATIVE
# The tile's own metrics with one unconstrained endpoint, judged against an
# empty pending list, and with a figure missing: both must fail.
gate_negative: tile_gate
	@mkdir -p $(GATE_DIR)/negative
	@sed 's/^unconstrained_endpoints .*/unconstrained_endpoints 1/' $(GATE_DIR)/ntd_tile_func.metrics \
	    > $(GATE_DIR)/negative/unconstrained.metrics
	@grep -v '^hold_wns_ps' $(GATE_DIR)/ntd_tile_func.metrics > $(GATE_DIR)/negative/incomplete.metrics
	@for metrics in unconstrained incomplete; do \
	    if $(PYTHON) scripts/check_gate.py --pending /dev/null $(GATE_DIR)/negative/$$metrics.metrics; then \
	        echo "gate: $$metrics metrics passed"; exit 1; \
	    fi; \
	    echo "gate: $$metrics metrics failed, as they must"; \
	done
