# PATHS
# FLAT_TOP and FLAT_TILE name the folders that hold each level's final
# netlist and SPEF. A copy of a layout elsewhere is read as it stands and
# not rebuilt.
FLAT_DIR = build/flat
FLAT_TOP ?= $(TOP_DIR)
FLAT_TILE ?= $(TILE_DIR)
FLAT_LAYOUTS = $(if $(filter $(TOP_DIR),$(FLAT_TOP)),$(TOP_DIR)/6_final.odb) \
	$(if $(filter $(TILE_DIR),$(FLAT_TILE)),$(TILE_DIR)/6_final.odb)
FLAT_SDC = constraints/ntd_top.sdc constraints/ntd_top_func.sdc constraints/ntd_top_shift.sdc \
	/opt/signoff/sdc.tcl
FLAT_TIMING_RUNS = func_ss func_ff shift_ss shift_ff
FLAT_CLOCK_RUNS = func_ss func_tt func_ff shift_ss shift_tt shift_ff
PYTHON ?= python3

# TOOLS
# laypnr runs each mode and corner in a session of its own, on 4 threads.
FLAT_PNR = laypnr -threads 4 -exit

# Times the layout in mode $(1) at corner $(2) into folder $(3), with the
# tile's SPEF $(4). The folder is emptied first, so a session that stops
# leaves no summary.
define flat_session
	@rm -rf $(3)
	@mkdir -p $(3)
	@echo "flat: $(1) $(2)"
	@PLATFORM_DIR=$(PLATFORM_DIR) MODE=$(1) CORNER=$(2) REPORTS_DIR=$(3) \
	    TOP_NETLIST=$(FLAT_TOP)/6_final.v TOP_SPEF=$(FLAT_TOP)/6_final.spef \
	    TILE_NETLIST=$(FLAT_TILE)/6_final.v TILE_SPEF=$(4) \
	    $(FLAT_PNR) flow/flat/timing.tcl > $(3)/session.log 2>&1 || (tail -30 $(3)/session.log; exit 1)
endef

.PHONY: flat-timing flat-timing-negative clock-check clock-check-negative FORCE
FORCE:

# SESSIONS
# The stamp follows the content of the layouts, the script and the
# constraints, so a session reruns only when one of them changes.
$(FLAT_DIR)/stamps/inputs: $(FLAT_LAYOUTS) FORCE
	@scripts/content_stamp $@ $(FLAT_TOP)/6_final.v $(FLAT_TOP)/6_final.spef \
	    $(FLAT_TILE)/6_final.v $(FLAT_TILE)/6_final.spef flow/flat/timing.tcl $(FLAT_SDC)

$(FLAT_DIR)/%/summary.txt: $(FLAT_DIR)/stamps/inputs
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),$(FLAT_TILE)/6_final.spef)

# CHECKS
flat-timing: $(FLAT_TIMING_RUNS:%=$(FLAT_DIR)/%/summary.txt)
	$(PYTHON) scripts/check_flat.py --pending signoff/pending $^

clock-check: $(FLAT_CLOCK_RUNS:%=$(FLAT_DIR)/%/summary.txt)
	$(PYTHON) scripts/check_clocks.py --pending signoff/pending \
	    --sdc constraints/ntd_top.sdc --tile-sdc constraints/ntd_tile.sdc $(^D)

# NEGATIVE
# Against an empty pending list, each of these must fail: a summary with
# one negative hop slack, one with a figure missing, one whose port
# budgets count from a tile register, and a session whose tile SPEF lacks
# one net, which leaves it unannotated in every copy.
FLAT_NEGATIVE = $(FLAT_DIR)/negative

flat-timing-negative: $(FLAT_DIR)/func_ff/summary.txt
	@rm -rf $(FLAT_NEGATIVE)/slack $(FLAT_NEGATIVE)/missing $(FLAT_NEGATIVE)/reference
	@mkdir -p $(FLAT_NEGATIVE)/slack $(FLAT_NEGATIVE)/missing $(FLAT_NEGATIVE)/reference
	@sed 's/^hop_hold_wns_ps .*/hop_hold_wns_ps -0.50/' $< > $(FLAT_NEGATIVE)/slack/summary.txt
	@grep -v '^strip_setup_wns_ps' $< > $(FLAT_NEGATIVE)/missing/summary.txt
	@sed 's|^port_reference_pin .*|port_reference_pin u_tile_c0_r0/operand_reg_0_/CLK|' $< > $(FLAT_NEGATIVE)/reference/summary.txt
	@awk '/^\*D_NET/ { block = ""; inside = 1 } \
	    inside { block = block $$0 "\n"; \
	             if (/^\*END/) { inside = 0; if (!dropped && block ~ /\n\*I [^ ]+ O /) dropped = 1; else printf "%s", block } \
	             next } \
	    { print }' $(FLAT_TILE)/6_final.spef > $(FLAT_NEGATIVE)/tile_one_net_out.spef
	$(call flat_session,func,ff,$(FLAT_NEGATIVE)/spef,$(FLAT_NEGATIVE)/tile_one_net_out.spef)
	@for case in slack missing reference spef; do \
	    if $(PYTHON) scripts/check_flat.py --pending /dev/null $(FLAT_NEGATIVE)/$$case/summary.txt; then \
	        echo "flat timing: the $$case case passed"; exit 1; \
	    fi; \
	    echo "flat timing: the $$case case failed, as it must"; \
	done

# Against an empty pending list, each of these must fail, and on its own
# fault: one tile clock pin 25 ps late, one flop 130 ps late, every clock
# pin 230 ps late, a run without its tile clock pins, one register clock
# pin 50 ps over its slew limit, a top SDC without a clock-path slew
# limit, and a walk of the clock tree that missed one register.
CLOCK_NEGATIVES = spread skew insertion missing slew unlimited walk
CLOCK_REPORTS = summary.txt clock_arrivals.txt clock_skew.txt clock_skew_registers.txt clock_slews.txt

clock-check-negative: $(FLAT_DIR)/func_ss/summary.txt
	@for case in $(CLOCK_NEGATIVES); do \
	    rm -rf $(FLAT_NEGATIVE)/$$case-clock; \
	    mkdir -p $(FLAT_NEGATIVE)/$$case-clock; \
	    cp $(addprefix $(<D)/,$(CLOCK_REPORTS)) constraints/ntd_top.sdc constraints/ntd_tile.sdc \
	        $(FLAT_NEGATIVE)/$$case-clock/; \
	done
	@awk '!done && $$1 == "tile_clock" { $$4 += 25; $$5 += 25; done = 1 } { print }' \
	    $(<D)/clock_arrivals.txt > $(FLAT_NEGATIVE)/spread-clock/clock_arrivals.txt
	@echo "ntd_top_clock_spread func_ss: tile_clock_spread_late_ps" > $(FLAT_NEGATIVE)/spread-clock/expected
	@awk '!done && $$1 == "register" && $$3 !~ /^fakeram/ { $$4 += 130; $$5 += 130; done = 1 } { print }' \
	    $(<D)/clock_arrivals.txt > $(FLAT_NEGATIVE)/skew-clock/clock_arrivals.txt
	@echo "ntd_top_skew func_ss: skew_late_ps" > $(FLAT_NEGATIVE)/skew-clock/expected
	@awk '{ $$4 += 230; $$5 += 230; print }' \
	    $(<D)/clock_arrivals.txt > $(FLAT_NEGATIVE)/insertion-clock/clock_arrivals.txt
	@echo "ntd_top_insertion func_ss: insertion_max_ps" > $(FLAT_NEGATIVE)/insertion-clock/expected
	@grep -v '^tile_clock' $(<D)/clock_arrivals.txt > $(FLAT_NEGATIVE)/missing-clock/clock_arrivals.txt
	@echo "tile clock pins for" > $(FLAT_NEGATIVE)/missing-clock/expected
	@awk -v expected=$(FLAT_NEGATIVE)/slew-clock/expected \
	    '!done && $$1 == "register" { $$4 = $$5 + 50; done = 1; print "worst " $$2 " " > expected } { print }' \
	    $(<D)/clock_slews.txt > $(FLAT_NEGATIVE)/slew-clock/clock_slews.txt
	@sed '/^set_max_transition.*-clock_path/d' constraints/ntd_top.sdc > $(FLAT_NEGATIVE)/unlimited-clock/ntd_top.sdc
	@echo "no clock-path slew limit" > $(FLAT_NEGATIVE)/unlimited-clock/expected
	@awk '!done && $$1 == "register" { done = 1; next } { print }' \
	    $(<D)/clock_slews.txt > $(FLAT_NEGATIVE)/walk-clock/clock_slews.txt
	@echo "the walk reached" > $(FLAT_NEGATIVE)/walk-clock/expected
	@for case in $(CLOCK_NEGATIVES); do \
	    folder=$(FLAT_NEGATIVE)/$$case-clock; \
	    if $(PYTHON) scripts/check_clocks.py --pending /dev/null --sdc $$folder/ntd_top.sdc \
	        --tile-sdc $$folder/ntd_tile.sdc $$folder > $$folder/check.txt; then \
	        echo "clocks: the $$case case passed"; exit 1; \
	    fi; \
	    if ! grep -qF -f $$folder/expected $$folder/check.txt; then \
	        tail -3 $$folder/check.txt; echo "clocks: the $$case case failed on another fault"; exit 1; \
	    fi; \
	    echo "clocks: the $$case case failed, as it must"; \
	done
