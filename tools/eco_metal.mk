# PATHS
LEVEL ?= tile
ECO_TOP = ntd_$(LEVEL)
ECO_TRIAL ?= eco/$(LEVEL)_trial
ECO_DIR = $(BUILD)/eco/$(ECO_TOP)
ECO_RELEASED = $(ECO_DIR)/released
ECO_LOGS = $(ECO_DIR)/logs
ECO_REPORTS = $(ECO_DIR)/reports
ECO_SOURCE = $(BUILD)/$(ECO_TOP)
ECO_SIGNOFF = $(BUILD)/signoff/eco-$(LEVEL)

# LEVELS
ECO_RTL_tile = $(TILE_RTL)
ECO_RTL_top = $(TOP_RTL)
ECO_RTL = $(ECO_RTL_$(LEVEL))
ECO_REFERENCE_tile = --lib $(EQCHECK_CLOCK_GATE)
ECO_REFERENCE_top = --lib $(EQCHECK_CLOCK_GATE) $(addprefix --lib ,$(EQCHECK_SRAMS)) --blackbox ntd_tile
ECO_CELLS_tile = $(EQCHECK_CELLS)
ECO_CELLS_top = $(EQCHECK_CELLS) $(EQCHECK_SRAMS)
ECO_BUDGET_tile = $(EQCHECK_TILE_BUDGET)
ECO_BUDGET_top = $(EQCHECK_TOP_BUDGET)

# The proof's hints are the stages of a synthesis of the patched RTL, whose
# netlist is not used otherwise. With the released RTL's stages, or none,
# the checker found no relation between the registers (exit 2) for the
# tile's trial unless it started from a reset, and for the top's trial
# even then. With these stages both prove from any power-up state, as the
# released netlists do.
ECO_SYNTH_tile = PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth_tile.tcl
ECO_SYNTH_top = PLATFORM_DIR=$(PLATFORM_DIR) TILE_LIB=$(ECO_RELEASED)/tile_abstract/ntd_tile_ss.lib \
	TILE_LEF=$(ECO_RELEASED)/tile_abstract/ntd_tile.lef gatesyn tools/synth_top.tcl
define eco_proof_hints
	@sed -i '/^hints:/d' $(EQCHECK_DIR)/$(ECO_TOP)/job.yaml
	@rm -rf $(EQCHECK_DIR)/$(ECO_TOP)/inputs/stages
	@cp -r $(ECO_DIR)/synth/synth_stages $(EQCHECK_DIR)/$(ECO_TOP)/inputs/stages
	@for stage in $(EQCHECK_DIR)/$(ECO_TOP)/inputs/stages/*.v; do \
	    cat $(EQCHECK_DIR)/$(ECO_TOP)/inputs/reference.v.boxes >> $$stage; \
	done
	@echo "hints: ['inputs/stages']" >> $(EQCHECK_DIR)/$(ECO_TOP)/job.yaml
endef
ECO_RELEASED_FILES = $(addprefix $(ECO_SOURCE)/6_final.,odb def gds spef v)
ECO_RELEASED_SPEF_tile = $(ECO_REPORTS)/released.spef
ECO_RELEASED_SPEF_top = $(ECO_RELEASED)/6_final.spef
ECO_RELEASED_FILES_top = $(addprefix $(TOP_TILE_VIEWS)/,ntd_tile.lef ntd_tile_ss.lib ntd_tile_ff.lib ntd_tile_tt.lib)

# TOOLS
# Every tool runs on 4 threads. The top's sessions read the tile's views
# as copied with the released top. The other nets are held by default:
# routed in the released database, the top's trial moved wires of two
# neighbouring nets (eco-top-1).
ECO_METHOD ?= held
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) ECO_LEVEL=$(LEVEL) ECO_DIR=$(ECO_DIR) ECO_CHANGE=$(ECO_TRIAL)/change.tcl \
	ECO_METHOD=$(ECO_METHOD) \
	TILE_ABSTRACT_DIR=$(ECO_RELEASED)/tile_abstract
ECO_PNR = $(ECO_ENV) laypnr -threads 4 -exit
ECO_EXTRACT = $(ECO_ENV) openroad -threads 4 -no_init -exit flow/top/extract.tcl
ECO_SCRIPT_database = flow/eco/route.tcl
ECO_SCRIPT_held = flow/eco/held.tcl

# Runs a command into a log, and shows the log's end when it fails.
define eco_run
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "eco $(LEVEL): $(2)"
	@$(1) > $(ECO_LOGS)/$(2).log 2>&1 || (tail -30 $(ECO_LOGS)/$(2).log; exit 1)
endef

.PHONY: eco-metal eco-metal-negative eco-metal-signoff

eco-metal: $(ECO_DIR)/summary.txt
	@cat $<

# STAGE
$(ECO_DIR)/stamps/eco: FORCE
	@mkdir -p $(@D) && echo '$(ECO_METHOD)' > $(@D)/method
	@scripts/content_stamp $@ $(@D)/method $(ECO_RELEASED_FILES) $(ECO_RELEASED_FILES_$(LEVEL)) \
	    $(ECO_TRIAL)/change.tcl $(ECO_TRIAL)/rtl.patch $(ECO_RTL) $(wildcard flow/eco/*.tcl) \
	    flow/$(LEVEL)/stream.py flow/$(LEVEL)/libraries.tcl tools/synth_$(LEVEL).tcl scripts/base_layers.py tools/eco_metal.mk

# The released layout is copied first, since its own build may be redone
# meanwhile; a copy made while it was being rewritten is refused. The
# top's tile is taken out of the released top's own GDS, so that the
# changed top streams with exactly the tile it was released with.
$(ECO_DIR)/summary.txt: private EQCHECK_DIR = $(ECO_DIR)/eqcheck
$(ECO_DIR)/summary.txt: $(ECO_DIR)/stamps/eco
	@rm -rf $(ECO_RELEASED) $(ECO_DIR)/rtl $(ECO_DIR)/synth $(ECO_LOGS) $(ECO_REPORTS) $(ECO_DIR)/eqcheck \
	    $(ECO_DIR)/6_final.* $(ECO_DIR)/eco.odb $@
	@mkdir -p $(ECO_RELEASED) $(ECO_LOGS) $(ECO_REPORTS)
	@echo "eco $(LEVEL): copy of the released layout"
	@before=$$(stat -c '%n %Y %s' $(ECO_RELEASED_FILES) $(ECO_RELEASED_FILES_$(LEVEL))); \
	    cp $(ECO_RELEASED_FILES) $(ECO_RELEASED)/; \
	    if [ "$(LEVEL)" = top ]; then mkdir -p $(ECO_RELEASED)/tile_abstract && cp $(ECO_RELEASED_FILES_top) $(ECO_RELEASED)/tile_abstract/; fi; \
	    after=$$(stat -c '%n %Y %s' $(ECO_RELEASED_FILES) $(ECO_RELEASED_FILES_$(LEVEL))); \
	    if [ "$$before" != "$$after" ]; then echo "eco: the released layout changed while it was copied"; exit 1; fi; \
	    for file in $(ECO_RELEASED_FILES); do \
	        if [ $$file -ot $(ECO_SOURCE)/6_final.odb ] && [ $$file != $(ECO_SOURCE)/6_final.odb ]; then \
	            echo "eco: $$file is older than the released database"; exit 1; fi; \
	    done
ifeq ($(LEVEL),top)
	$(call eco_run,$(PYTHON) scripts/base_layers.py --cell ntd_tile --source $(ECO_RELEASED)/6_final.gds \
	    --target $(ECO_RELEASED)/ntd_tile.gds,released_tile)
endif

	@echo "eco $(LEVEL): RTL copy with $(ECO_TRIAL)/rtl.patch"
	@cp -r rtl $(ECO_DIR)/rtl
	@patch -p1 -F 0 --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_TRIAL)/rtl.patch > $(ECO_LOGS)/patch.log 2>&1 \
	    || (cat $(ECO_LOGS)/patch.log; exit 1)

	$(call eco_run,$(ECO_PNR) $(ECO_SCRIPT_$(ECO_METHOD)),route)
ifeq ($(ECO_METHOD),held)
	$(call eco_run,$(ECO_PNR) flow/eco/check.tcl,check)
endif
	$(call eco_run,$(ECO_PNR) flow/eco/compare.tcl,compare)

ifeq ($(LEVEL),tile)
	$(call eco_run,RESULTS_DIR=$(ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/tile/stream.py,stream)
else
	$(call eco_run,$(ECO_ENV) RESULTS_DIR=$(ECO_DIR) TILE_GDS=$(ECO_RELEASED)/ntd_tile.gds klayout -zz -r flow/top/stream.py,stream)
endif
	$(call eco_run,$(PYTHON) scripts/base_layers.py $(ECO_RELEASED)/6_final.gds $(ECO_DIR)/6_final.gds \
	    --report $(ECO_REPORTS)/base_layers.txt,base_layers)

	@mkdir -p $(EQCHECK_DIR)/$(ECO_TOP)/inputs $(ECO_DIR)/synth
	$(call eco_run,$(ECO_SYNTH_$(LEVEL)) $(ECO_DIR)/synth $(addprefix $(ECO_DIR)/,$(ECO_RTL)),synth)
	$(call eco_run,DATABASE=$(ECO_DIR)/eco.odb NETLIST=$(EQCHECK_DIR)/$(ECO_TOP)/$(ECO_TOP)_eco.v \
	    CHECKED_NETLIST=$(EQCHECK_DIR)/$(ECO_TOP)/inputs/netlist.v $(EQCHECK_NETLIST),netlist)
	$(call eqcheck_reference,$(ECO_TOP),$(addprefix $(ECO_DIR)/,$(ECO_RTL)),$(ECO_REFERENCE_$(LEVEL)))
	$(call eqcheck_job,$(ECO_TOP),$(ECO_BUDGET_$(LEVEL)),$(ECO_CELLS_$(LEVEL)))
	$(eco_proof_hints)
	$(call eqcheck_prove,$(ECO_TOP))

# Parasitics as each level's flow makes them: the tile's by the router
# from the layout read here, the top's by OpenROAD's extractor.
ifeq ($(LEVEL),top)
	$(call eco_run,LAYOUT_DEF=$(ECO_DIR)/6_final.def LAYOUT_SPEF=$(ECO_DIR)/6_final.spef $(ECO_EXTRACT),extract)
endif
	$(call eco_run,ECO_LAYOUT=$(ECO_RELEASED)/6_final.def ECO_SPEF=$(ECO_RELEASED_SPEF_$(LEVEL)) \
	    ECO_NETS=$(ECO_REPORTS)/touched.txt ECO_TABLE=$(ECO_REPORTS)/timing_released.txt $(ECO_PNR) flow/eco/timing.tcl,timing_released)
	$(call eco_run,ECO_LAYOUT=$(ECO_DIR)/6_final.def ECO_SPEF=$(ECO_DIR)/6_final.spef ECO_STRICT=1 \
	    ECO_NETS=$(ECO_REPORTS)/touched.txt ECO_TABLE=$(ECO_REPORTS)/timing.txt $(ECO_PNR) flow/eco/timing.tcl,timing)

	@{ echo "SPARES ($(ECO_TRIAL), method $(ECO_METHOD))"; cat $(ECO_REPORTS)/spares.txt; \
	   echo; echo "NETS"; grep -v '^#' $(ECO_REPORTS)/rerouted.txt; tail -1 $(ECO_LOGS)/compare.log; \
	   echo; echo "BASE LAYERS"; tail -1 $(ECO_REPORTS)/base_layers.txt; \
	   echo; echo "PROOF"; grep -h "Verdict" $(EQCHECK_DIR)/$(ECO_TOP)/run.log; \
	   echo; echo "TIMING, RELEASED"; cat $(ECO_REPORTS)/timing_released.txt; \
	   echo; echo "TIMING, CHANGED"; cat $(ECO_REPORTS)/timing.txt; } > $@.new
	@mv $@.new $@

# NEGATIVE TWINS
# The base layers must differ for a GDS with one cell moved or added, and
# the comparison must fail on a missing layer and on a GDS with no base
# layer at all. The changed netlist must not prove equal to the RTL as
# released.
ECO_NEGATIVE = $(ECO_DIR)/negative

eco-metal-negative: private EQCHECK_DIR = $(ECO_NEGATIVE)/eqcheck
eco-metal-negative: $(ECO_DIR)/summary.txt
	@rm -rf $(ECO_NEGATIVE) && mkdir -p $(ECO_NEGATIVE)
	@for plant in moved added no-layer; do \
	    $(PYTHON) scripts/base_layers.py --plant $$plant --source $(ECO_DIR)/6_final.gds --target $(ECO_NEGATIVE)/$$plant.gds \
	        > $(ECO_NEGATIVE)/$$plant.log 2>&1 || { cat $(ECO_NEGATIVE)/$$plant.log; exit 1; }; \
	    $(PYTHON) scripts/base_layers.py $(ECO_RELEASED)/6_final.gds $(ECO_NEGATIVE)/$$plant.gds >> $(ECO_NEGATIVE)/$$plant.log 2>&1; \
	    status=$$?; head -1 $(ECO_NEGATIVE)/$$plant.log; grep -m3 '^fail' $(ECO_NEGATIVE)/$$plant.log; \
	    if [ $$status -ne 1 ] || ! grep -q '^base layers: FAIL' $(ECO_NEGATIVE)/$$plant.log; then \
	        echo "base layers: the GDS with a $$plant plant did not fail (exit $$status)"; exit 1; fi; \
	    echo "base layers: $$plant failed, as it must"; \
	done
	@$(PYTHON) scripts/base_layers.py --plant bare --source $(ECO_DIR)/6_final.gds --target $(ECO_NEGATIVE)/bare.gds \
	    > $(ECO_NEGATIVE)/bare.log 2>&1 || { cat $(ECO_NEGATIVE)/bare.log; exit 1; }
	@$(PYTHON) scripts/base_layers.py $(ECO_NEGATIVE)/bare.gds $(ECO_NEGATIVE)/bare.gds >> $(ECO_NEGATIVE)/bare.log 2>&1; \
	    status=$$?; tail -2 $(ECO_NEGATIVE)/bare.log; \
	    if [ $$status -ne 1 ] || ! grep -q '^base layers: FAIL, 0 layers compared' $(ECO_NEGATIVE)/bare.log; then \
	        echo "base layers: the comparison without base layers did not fail (exit $$status)"; exit 1; fi; \
	    echo "base layers: the empty comparison failed, as it must"
	@mkdir -p $(EQCHECK_DIR)/$(ECO_TOP)/inputs
	@cp $(ECO_DIR)/eqcheck/$(ECO_TOP)/inputs/netlist.v $(EQCHECK_DIR)/$(ECO_TOP)/inputs/
	$(call eqcheck_reference,$(ECO_TOP),$(ECO_RTL),$(ECO_REFERENCE_$(LEVEL)))
	$(call eqcheck_job,$(ECO_TOP),$(ECO_BUDGET_$(LEVEL)),$(ECO_CELLS_$(LEVEL)))
	@cd $$(realpath $(EQCHECK_DIR)/$(ECO_TOP)) && (time -p eqcheck --config job.yaml) > run.log 2>&1; \
	    status=$$?; grep -h "Verdict\|^real" run.log; \
	    if [ $$status -ne 1 ]; then echo "equivalence: the changed netlist against the released RTL gave exit $$status, not 1"; exit 1; fi; \
	    echo "equivalence: the changed netlist against the released RTL failed (exit 1), as it must"

# SIGN-OFF
# Slack, electrical and frozen on the changed layout. Only a partial
# verdict with each of the three checks passed counts.
eco-metal-signoff: $(ECO_DIR)/summary.txt
	@status=0; signoff run signoff/$(ECO_TOP)_eco.toml --only slack,electrical,frozen --out $(ECO_SIGNOFF) \
	    > $(ECO_LOGS)/signoff.log 2>&1 || status=$$?; \
	    tail -5 $(ECO_LOGS)/signoff.log; \
	    if [ $$status -ne 0 ] || ! tail -1 $(ECO_LOGS)/signoff.log | grep -q 'SIGNOFF PARTIAL'; then \
	        echo "eco sign-off: exit $$status, no partial verdict"; exit 1; fi
	@$(PYTHON) -c "import json, sys; checks = json.load(open('$(ECO_SIGNOFF)/report.json'))['checks']; \
	    states = {name: checks.get(name, {}).get('status', 'not run') for name in ('slack', 'electrical', 'frozen')}; \
	    print('eco sign-off:', ', '.join(f'{name} {state}' for name, state in states.items())); \
	    sys.exit(0 if all(state == 'pass' for state in states.values()) else 1)"
