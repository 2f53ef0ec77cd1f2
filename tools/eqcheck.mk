# PATHS
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, and build/ may be a link, so each job runs in the real folder
# with its inputs one level down.
EQCHECK_DIR = build/eqcheck
EQCHECK_NLDM = $(PLATFORM_DIR)/lib/NLDM
EQCHECK_CELLS = $(foreach vt,RVT LVT SLVT, \
	$(EQCHECK_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(EQCHECK_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQCHECK_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(EQCHECK_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(EQCHECK_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
EQCHECK_CLOCK_GATE = $(EQCHECK_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
EQCHECK_SRAMS = $(EQCHECK_NLDM)/fakeram_256x64.lib $(EQCHECK_NLDM)/fakeram7_64x256.lib

# TOOLS
# Every tool runs on 4 threads. The wall budgets keep CI short: the tile
# proves in seconds, the top's strip compares its macros at their pins.
EQCHECK_NETLIST = PLATFORM_DIR=$(PLATFORM_DIR) laypnr -threads 4 -exit tools/eqcheck/netlist.tcl
EQCHECK_REFERENCE = gatesyn ref --threads 4
EQCHECK_JOB = $(CURDIR)/tools/eqcheck/job.sh
EQCHECK_TILE_BUDGET = 300
EQCHECK_TOP_BUDGET = 600

# LAST STAGES
# Each level is proved on the database of the last stage that its flow has.
EQCHECK_TILE_STAGE = 6_final
EQCHECK_TOP_STAGE = 6_final

# Writes the netlist of level $(1) at stage $(2) and its functional copy.
define eqcheck_netlist
	@rm -rf $(EQCHECK_DIR)/$(1)
	@mkdir -p $(EQCHECK_DIR)/$(1)/inputs
	@echo "equivalence: $(1) netlist of $(2)"
	@DATABASE=build/$(1)/$(2).odb NETLIST=$(EQCHECK_DIR)/$(1)/$(1)_$(2).v \
	    CHECKED_NETLIST=$(EQCHECK_DIR)/$(1)/inputs/netlist.v \
	    $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/$(1)/netlist.log 2>&1 \
	    || (tail -20 $(EQCHECK_DIR)/$(1)/netlist.log; exit 1)
endef

# Writes the reference of level $(1) from the RTL $(2) with options $(3).
define eqcheck_reference
	@echo "equivalence: $(1) reference"
	@$(EQCHECK_REFERENCE) --top $(1) --remove-port scan_out $(3) \
	    --findings $(EQCHECK_DIR)/$(1)/inputs/reference.findings \
	    -o $(EQCHECK_DIR)/$(1)/inputs/reference.v $(2) \
	    > $(EQCHECK_DIR)/$(1)/reference.log 2>&1 \
	    || (tail -20 $(EQCHECK_DIR)/$(1)/reference.log; exit 1)
endef

# Copies the synthesis stages of level $(1), which guide the search, and
# writes the job with wall budget $(2) and libraries $(3). The stages name
# the black boxes without defining them, so each stage gets the boxes'
# ports appended, or the checker reads none of them.
define eqcheck_job
	@if [ -d build/$(1)/synth_stages ]; then \
	    cp -r build/$(1)/synth_stages $(EQCHECK_DIR)/$(1)/inputs/stages; \
	    for stage in $(EQCHECK_DIR)/$(1)/inputs/stages/*.v; do \
	        cat $(EQCHECK_DIR)/$(1)/inputs/reference.v.boxes >> $$stage; \
	    done; \
	fi
	@cd $(EQCHECK_DIR)/$(1) && $(EQCHECK_JOB) $(1) $(2) inputs/stages inputs/reference.findings $(3) > job.yaml
endef

# Runs the job in folder $(1) and passes only on exit 0; 2 is no answer.
define eqcheck_prove
	@echo "equivalence: $(1) proof"
	@cd $$(realpath $(EQCHECK_DIR)/$(1)) && (time -p eqcheck --config job.yaml) > run.log 2>&1; \
	    status=$$?; grep -h "Verdict\|^real" run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: $(1) FAIL (eqcheck exit $$status)"; exit 1; fi
	@echo "equivalence: $(1) PASS"
endef

.PHONY: equivalence tile_equivalence top_equivalence tile_equivalence_negative

equivalence: tile_equivalence top_equivalence

# TILE
tile_equivalence: $(TILE_DIR)/$(EQCHECK_TILE_STAGE).odb
	$(call eqcheck_netlist,ntd_tile,$(EQCHECK_TILE_STAGE))
	$(call eqcheck_reference,ntd_tile,$(TILE_RTL),--lib $(EQCHECK_CLOCK_GATE))
	$(call eqcheck_job,ntd_tile,$(EQCHECK_TILE_BUDGET),$(EQCHECK_CELLS))
	$(call eqcheck_prove,ntd_tile)

# One NAND2 of the netlist becomes an AND2, so the proof must fail.
tile_equivalence_negative: tile_equivalence
	@rm -rf $(EQCHECK_DIR)/ntd_tile_negative
	@mkdir -p $(EQCHECK_DIR)/ntd_tile_negative
	@cp -r $(EQCHECK_DIR)/ntd_tile/inputs $(EQCHECK_DIR)/ntd_tile/job.yaml $(EQCHECK_DIR)/ntd_tile_negative/
	@sed -i '0,/^ *NAND2x1_ASAP7_75t_R /s//    AND2x2_ASAP7_75t_R /' $(EQCHECK_DIR)/ntd_tile_negative/inputs/netlist.v
	@cmp -s $(EQCHECK_DIR)/ntd_tile/inputs/netlist.v $(EQCHECK_DIR)/ntd_tile_negative/inputs/netlist.v \
	    && (echo "equivalence: no NAND2 to change"; exit 1) || true
	@diff $(EQCHECK_DIR)/ntd_tile/inputs/netlist.v $(EQCHECK_DIR)/ntd_tile_negative/inputs/netlist.v || true
	@cd $$(realpath $(EQCHECK_DIR)/ntd_tile_negative) && (time -p eqcheck --config job.yaml) > run.log 2>&1; \
	    status=$$?; grep -h "Verdict\|^real" run.log; \
	    if [ $$status -eq 0 ]; then echo "equivalence: the changed netlist passed"; exit 1; fi; \
	    echo "equivalence: the changed netlist failed (eqcheck exit $$status), as it must"

# TOP
# The tile is a black box at its pins, as it is a macro in the netlist.
top_equivalence: $(TOP_DIR)/$(EQCHECK_TOP_STAGE).odb
	$(call eqcheck_netlist,ntd_top,$(EQCHECK_TOP_STAGE))
	$(call eqcheck_reference,ntd_top,$(TOP_RTL),--lib $(EQCHECK_CLOCK_GATE) $(addprefix --lib ,$(EQCHECK_SRAMS)) --blackbox ntd_tile)
	$(call eqcheck_job,ntd_top,$(EQCHECK_TOP_BUDGET),$(EQCHECK_CELLS) $(EQCHECK_SRAMS))
	$(call eqcheck_prove,ntd_top)
