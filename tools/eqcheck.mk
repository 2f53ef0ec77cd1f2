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
EQCHECK_TOP_BUDGET = 900

# Writes the placed netlist of level $(1) and its functional copy, and
# copies the synthesis stages that guide the proof.
define eqcheck_inputs
	@rm -rf $(EQCHECK_DIR)/$(1)
	@mkdir -p $(EQCHECK_DIR)/$(1)/inputs
	@echo "equivalence: $(1) placed netlist"
	@DATABASE=build/$(1)/3_place.odb NETLIST=$(EQCHECK_DIR)/$(1)/$(1)_place.v \
	    CHECKED_NETLIST=$(EQCHECK_DIR)/$(1)/inputs/netlist.v \
	    $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/$(1)/netlist.log 2>&1 \
	    || (tail -20 $(EQCHECK_DIR)/$(1)/netlist.log; exit 1)
	@if [ -d build/$(1)/synth_stages ]; then cp -r build/$(1)/synth_stages $(EQCHECK_DIR)/$(1)/inputs/stages; fi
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
tile_equivalence: tile_place
	$(call eqcheck_inputs,ntd_tile)
	@$(EQCHECK_REFERENCE) --top ntd_tile --lib $(EQCHECK_CLOCK_GATE) --remove-port scan_out \
	    --findings $(EQCHECK_DIR)/ntd_tile/inputs/reference.findings \
	    -o $(EQCHECK_DIR)/ntd_tile/inputs/reference.v $(TILE_RTL) \
	    > $(EQCHECK_DIR)/ntd_tile/reference.log 2>&1 \
	    || (tail -20 $(EQCHECK_DIR)/ntd_tile/reference.log; exit 1)
	@cd $(EQCHECK_DIR)/ntd_tile && $(EQCHECK_JOB) ntd_tile $(EQCHECK_TILE_BUDGET) inputs/stages \
	    $(EQCHECK_CELLS) > job.yaml
	$(call eqcheck_prove,ntd_tile)

# One NAND2 of the placed netlist becomes an AND2, so the proof must fail.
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
top_equivalence: top_place
	$(call eqcheck_inputs,ntd_top)
	@$(EQCHECK_REFERENCE) --top ntd_top --lib $(EQCHECK_CLOCK_GATE) $(addprefix --lib ,$(EQCHECK_SRAMS)) \
	    --blackbox ntd_tile --remove-port scan_out \
	    --findings $(EQCHECK_DIR)/ntd_top/inputs/reference.findings \
	    -o $(EQCHECK_DIR)/ntd_top/inputs/reference.v $(TOP_RTL) \
	    > $(EQCHECK_DIR)/ntd_top/reference.log 2>&1 \
	    || (tail -20 $(EQCHECK_DIR)/ntd_top/reference.log; exit 1)
	@cd $(EQCHECK_DIR)/ntd_top && $(EQCHECK_JOB) ntd_top $(EQCHECK_TOP_BUDGET) inputs/stages \
	    $(EQCHECK_CELLS) $(EQCHECK_SRAMS) > job.yaml
	$(call eqcheck_prove,ntd_top)
