# PATHS
# TILE_DIR and TOP_DIR come from the flow's make include, which must be
# read first.
PYTHON ?= python3
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
BUILD ?= build
CHECKS_DIR ?= $(BUILD)/checks
CHECKS_NEGATIVE = $(CHECKS_DIR)/negative
CHECKS_TILE_LEF = $(TILE_DIR)/abstract/ntd_tile.lef
CHECKS_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CHECKS_TOP_LEFS = $(CHECKS_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(CHECKS_TILE_LEF)
CHECKS_SCRIPTS = scripts/layout_reader.py

.PHONY: crossing-check crossing-check-negative utilization-check utilization-check-negative \
	cells-check cells-check-negative

# Runs a check into its summary file and shows the summary whether it
# passes or fails.
define check_run
	@mkdir -p $(CHECKS_DIR)
	@$(1) > $(CHECKS_DIR)/$(2).txt; status=$$?; cat $(CHECKS_DIR)/$(2).txt; exit $$status
endef

# A negative run must end in exit status 1 and print the expected line, so
# that a copy the check cannot read does not count as caught. The faulty
# copy is kept only when it was not caught.
define check_negative
	@$(1) > $(CHECKS_NEGATIVE)/$(2).txt; status=$$?; cat $(CHECKS_NEGATIVE)/$(2).txt; \
	if [ $$status -ne 1 ] || ! grep -q -F -e "$(3)" $(CHECKS_NEGATIVE)/$(2).txt; then \
	    echo "$(2): the check did not catch the fault"; exit 1; fi; \
	echo "$(2): caught as expected"; rm -f $(CHECKS_NEGATIVE)/$(2).def
endef

# Sets the COMPONENTS count of a DEF copy to the entries it holds.
define recount
	@count=$$(awk '/^COMPONENTS /{inside = 1; next} /^END COMPONENTS/{inside = 0} inside && $$1 == "-"' $(1) | wc -l); \
	sed -i "s/^COMPONENTS [0-9]* ;/COMPONENTS $$count ;/" $(1)
endef

# STRAIGHT CROSSING
crossing-check: $(TOP_DIR)/6_final.odb $(CHECKS_TILE_LEF) scripts/check_crossing.py $(CHECKS_SCRIPTS)
	$(call check_run,$(PYTHON) scripts/check_crossing.py --def $(TOP_DIR)/6_final.def --lef $(CHECKS_TOP_LEFS),crossing)

# The first hop of the routed top gets a jog on M4 in one copy and an extra
# via at its end in another.
CHECKS_HOP = /^ *- [^ ]+ \( u_tile_[^ ]+ [^ ]+ \) \( u_tile_[^ ]+ [^ ]+ \) \+/

crossing-check-negative: $(TOP_DIR)/6_final.odb $(CHECKS_TILE_LEF) scripts/check_crossing.py $(CHECKS_SCRIPTS)
	@mkdir -p $(CHECKS_NEGATIVE)
	awk '!done && previous ~ $(CHECKS_HOP) && $$2 == "ROUTED" && $$3 == "M5" && NF == 12 { \
	        middle = int(($$6 + $$10) / 2); \
	        print "      + ROUTED M5 ( " $$5 " " $$6 " ) ( * " middle " ) VIA45_1_2_58_58"; \
	        print "      NEW M4 ( " $$5 " " middle " ) ( " $$5 + 144 " * ) VIA45_1_2_58_58"; \
	        print "      NEW M5 ( " $$5 + 144 " " middle " ) ( * " $$10 " ) ;"; \
	        split(previous, words, " "); print words[2] > "$(CHECKS_NEGATIVE)/crossing_jog.net"; done = 1; next } \
	    { previous = $$0; print }' $(TOP_DIR)/6_final.def > $(CHECKS_NEGATIVE)/crossing_jog.def
	$(call check_negative,$(PYTHON) scripts/check_crossing.py --def $(CHECKS_NEGATIVE)/crossing_jog.def --lef $(CHECKS_TOP_LEFS),crossing_jog,failed: $$(cat $(CHECKS_NEGATIVE)/crossing_jog.net): 3 paths)
	awk '!done && previous ~ $(CHECKS_HOP) && $$2 == "ROUTED" && $$3 == "M5" && NF == 12 { \
	        print "      + ROUTED M5 ( " $$5 " " $$6 " ) ( * " $$10 " ) VIA45_1_2_58_58 ;"; \
	        split(previous, words, " "); print words[2] > "$(CHECKS_NEGATIVE)/crossing_via.net"; done = 1; next } \
	    { previous = $$0; print }' $(TOP_DIR)/6_final.def > $(CHECKS_NEGATIVE)/crossing_via.def
	$(call check_negative,$(PYTHON) scripts/check_crossing.py --def $(CHECKS_NEGATIVE)/crossing_via.def --lef $(CHECKS_TOP_LEFS),crossing_via,failed: $$(cat $(CHECKS_NEGATIVE)/crossing_via.net): via VIA45)

# UTILIZATION
utilization-check: $(TILE_DIR)/3_place.odb $(TILE_DIR)/6_final.odb $(TOP_DIR)/3_place.odb $(TOP_DIR)/6_final.odb \
		$(CHECKS_TILE_LEF) scripts/check_utilization.py $(CHECKS_SCRIPTS)
	$(call check_run,$(PYTHON) scripts/check_utilization.py --level tile --place $(TILE_DIR)/3_place.def \
		--final $(TILE_DIR)/6_final.def --lef $(CHECKS_CELL_LEFS),utilization_tile)
	$(call check_run,$(PYTHON) scripts/check_utilization.py --level top --place $(TOP_DIR)/3_place.def \
		--final $(TOP_DIR)/6_final.def --lef $(CHECKS_TOP_LEFS),utilization_top)

# Every other cell but the taps leaves the placed tile, and every cell of
# the placed top but the taps is doubled.
utilization-check-negative: $(TILE_DIR)/3_place.odb $(TOP_DIR)/3_place.odb $(CHECKS_TILE_LEF) \
		scripts/check_utilization.py $(CHECKS_SCRIPTS)
	@mkdir -p $(CHECKS_NEGATIVE)
	awk '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} \
	    inside && $$1 == "-" && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^TAPCELL/ && ++cells % 2 {next} {print}' \
	    $(TILE_DIR)/3_place.def > $(CHECKS_NEGATIVE)/utilization_tile_halved.def
	$(call recount,$(CHECKS_NEGATIVE)/utilization_tile_halved.def)
	$(call check_negative,$(PYTHON) scripts/check_utilization.py --level tile --place $(CHECKS_NEGATIVE)/utilization_tile_halved.def \
		--lef $(CHECKS_CELL_LEFS),utilization_tile_halved,FAIL tile utilization)
	awk '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} \
	    inside && $$1 == "-" && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^TAPCELL/ {print; sub(/- /, "- doubled_"); print; next} {print}' \
	    $(TOP_DIR)/3_place.def > $(CHECKS_NEGATIVE)/utilization_top_doubled.def
	$(call recount,$(CHECKS_NEGATIVE)/utilization_top_doubled.def)
	$(call check_negative,$(PYTHON) scripts/check_utilization.py --level top --place $(CHECKS_NEGATIVE)/utilization_top_doubled.def \
		--lef $(CHECKS_TOP_LEFS),utilization_top_doubled,FAIL strip utilization)

# CELL MIX
cells-check: $(TILE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb $(CHECKS_TILE_LEF) scripts/check_cells.py $(CHECKS_SCRIPTS)
	$(call check_run,$(PYTHON) scripts/check_cells.py --def $(TILE_DIR)/6_final.def --lef $(CHECKS_CELL_LEFS),cells_tile)
	$(call check_run,$(PYTHON) scripts/check_cells.py --def $(TOP_DIR)/6_final.def --lef $(CHECKS_TOP_LEFS),cells_top)

# Every cell of the routed tile goes to SLVT, and every buffer of the
# routed top gets a twin named as a hold buffer.
cells-check-negative: $(TILE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb $(CHECKS_TILE_LEF) scripts/check_cells.py $(CHECKS_SCRIPTS)
	@mkdir -p $(CHECKS_NEGATIVE)
	awk '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} \
	    inside && $$1 == "-" {sub(/_ASAP7_75t_[RL] /, "_ASAP7_75t_SL ")} {print}' \
	    $(TILE_DIR)/6_final.def > $(CHECKS_NEGATIVE)/cells_tile_slvt.def
	$(call check_negative,$(PYTHON) scripts/check_cells.py --def $(CHECKS_NEGATIVE)/cells_tile_slvt.def \
		--lef $(CHECKS_CELL_LEFS),cells_tile_slvt,FAIL SLVT share)
	awk '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} \
	    inside && $$1 == "-" && $$3 ~ /^BUF/ {print; sub(/- [^ ]+/, "- hold" 900000 + ++buffers); print; next} {print}' \
	    $(TOP_DIR)/6_final.def > $(CHECKS_NEGATIVE)/cells_top_hold.def
	$(call recount,$(CHECKS_NEGATIVE)/cells_top_hold.def)
	$(call check_negative,$(PYTHON) scripts/check_cells.py --def $(CHECKS_NEGATIVE)/cells_top_hold.def \
		--lef $(CHECKS_TOP_LEFS),cells_top_hold,FAIL hold buffers)
