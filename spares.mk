# Spare cell checks

SPARES_DIR ?= $(BUILD)/spares
SPARES_REPORT = $(SPARES_DIR)/spares.rpt
SPARES_FROZEN_DEF ?= $(LAYOUT_DIR)/final.def
SPARES_ECO_DEF ?= $(ECO_LAYOUT_DIR)/final.def
SPARES_METAL_DEF ?= $(BUILD)/metal/layout/final.def
SPARES_USED ?= $(BUILD)/metal/layout/spares_used.txt
SPARES_LEFS = $(CELL_LEFS) $(MACRO_LEFS)
CHECK_SPARES = python3 scripts/check_spares.py --lef $(SPARES_LEFS) --liberty $(SLOW_LIBS) --typical $(TYPICAL_LIBS)

.PHONY: check-spares check-spares-fails check-spares-cases

# Check the spares of all three versions
# The groups come from the frozen block's DEF. Every version is checked even when one
# fails, so that one run reports all three.
check-spares:
	@mkdir -p $(SPARES_DIR)
	@echo "check-spares: frozen block, $(SPARES_FROZEN_DEF)"
	@$(CHECK_SPARES) --reference $(SPARES_FROZEN_DEF) --def $(SPARES_FROZEN_DEF) --version frozen \
	    | tee $(SPARES_DIR)/frozen.rpt; \
	frozen=$$?; \
	echo "check-spares: late change, $(SPARES_ECO_DEF)"; \
	$(CHECK_SPARES) --reference $(SPARES_FROZEN_DEF) --def $(SPARES_ECO_DEF) --version eco \
	    | tee $(SPARES_DIR)/eco.rpt; \
	eco=$$?; \
	echo "check-spares: metal-only change, $(SPARES_METAL_DEF) with $(SPARES_USED)"; \
	$(CHECK_SPARES) --reference $(SPARES_FROZEN_DEF) --def $(SPARES_METAL_DEF) --version metal \
	    --used $(SPARES_USED) | tee $(SPARES_DIR)/metal.rpt; \
	metal=$$?; \
	cat $(SPARES_DIR)/frozen.rpt $(SPARES_DIR)/eco.rpt $(SPARES_DIR)/metal.rpt > $(SPARES_REPORT); \
	echo "check-spares: frozen block ended with $$frozen, late change with $$eco, metal-only change with $$metal" \
	    | tee -a $(SPARES_REPORT); \
	echo "check-spares: report written to $(SPARES_REPORT)"; \
	test $$frozen -eq 0 && test $$eco -eq 0 && test $$metal -eq 0

# Show the check failing on planted faults
# Copies of the frozen block's DEF lose the group whose loss leaves flip-flops beyond
# reach of every other group, or have one spare input taken off its tie net. Each must
# end with 1 and name its fault.
SPARES_PLANTED_DIR = $(SPARES_DIR)/planted

check-spares-fails:
	@test -s $(SPARES_FROZEN_DEF) || { echo "FAIL  check-spares-fails: no $(SPARES_FROZEN_DEF)"; exit 1; }
	@python3 tests/spares/plant_spare_faults.py $(SPARES_FROZEN_DEF) --lef $(SPARES_LEFS) --liberty $(SLOW_LIBS) \
	    --out $(SPARES_PLANTED_DIR)

	@echo "check-spares-fails: checking $(SPARES_PLANTED_DIR)/no_group.def"
	@$(CHECK_SPARES) --reference $(SPARES_FROZEN_DEF) --def $(SPARES_PLANTED_DIR)/no_group.def --version frozen \
	    > $(SPARES_PLANTED_DIR)/no_group.rpt; \
	status=$$?; cat $(SPARES_PLANTED_DIR)/no_group.rpt; \
	test $$status -eq 1 || { echo "FAIL  check-spares-fails: the check ended with $$status on the removed group, not 1"; exit 1; }
	@group=$$(cat $(SPARES_PLANTED_DIR)/removed_group.txt); \
	for failure in "^FAIL  spare groups: [0-9]+ in the reference, [0-9]+ in the DEF, missing $$group$$" \
	    "^FAIL  every spare group complete: 1 of [0-9]+ not \($$group: no cells\)$$" \
	    "^FAIL  every flip-flop within 30 um of a complete group: [0-9]+ of [0-9]+ farther" \
	    "^[0-9]+ passed, [0-9]+ failed$$"; do \
	    grep -Eq "$$failure" $(SPARES_PLANTED_DIR)/no_group.rpt || { echo "FAIL  check-spares-fails: missing $$failure"; exit 1; }; \
	done; \
	echo "PASS  check-spares-fails: the check rejects the frozen block without $$group"

	@echo "check-spares-fails: checking $(SPARES_PLANTED_DIR)/untied.def"
	@$(CHECK_SPARES) --reference $(SPARES_FROZEN_DEF) --def $(SPARES_PLANTED_DIR)/untied.def --version frozen \
	    > $(SPARES_PLANTED_DIR)/untied.rpt; \
	status=$$?; cat $(SPARES_PLANTED_DIR)/untied.rpt; \
	test $$status -eq 1 || { echo "FAIL  check-spares-fails: the check ended with $$status on the untied input, not 1"; exit 1; }
	@pin=$$(cat $(SPARES_PLANTED_DIR)/untied_pin.txt); \
	for failure in "^FAIL  every spare input on a tie net: 1 of [0-9]+ not \($$pin in no net\)$$" \
	    "^[0-9]+ passed, [0-9]+ failed$$"; do \
	    grep -Eq "$$failure" $(SPARES_PLANTED_DIR)/untied.rpt || { echo "FAIL  check-spares-fails: missing $$failure"; exit 1; }; \
	done; \
	echo "PASS  check-spares-fails: the check rejects the frozen block with $$pin untied"

# Small cases
# Each case checks a DEF of tests/cases/spares against its frozen.def and must end with
# the status given and print every line of its .expect file. The cases hold RVT cells
# only, so they read the RVT libraries alone, and options given in a case replace these.
SPARES_CASES := tests/cases/spares
SPARES_CASE_LIBS = $(foreach lib,$(SLOW_LIBS),$(if $(findstring _SEQ_RVT_,$(lib)),$(lib)))
SPARES_CASE_TYPICAL = $(foreach lib,$(TYPICAL_LIBS),$(if $(findstring _RVT_,$(lib)),$(lib)))

# The tie cell's output pin loses its direction: a LEF without it comes last, and the
# typical libraries are swapped for the sequential ones, which hold no tie cell.
SPARES_NO_DIRECTION = --def $(SPARES_CASES)/frozen.def --lef $(SPARES_LEFS) $(SPARES_CASES)/no_direction.lef \
    --typical $(SPARES_CASE_LIBS)

# Run case $(1) with options $(2), requiring status $(3)
define spares_case
	@echo "check-spares-cases: $(1)"
	@python3 scripts/check_spares.py --reference $(SPARES_CASES)/frozen.def --lef $(SPARES_LEFS) \
	    --liberty $(SPARES_CASE_LIBS) --typical $(SPARES_CASE_TYPICAL) $(2) > $(SPARES_DIR)/cases/$(1).rpt; \
	status=$$?; cat $(SPARES_DIR)/cases/$(1).rpt; \
	test $$status -eq $(3) || { echo "FAIL  check-spares-cases: $(1) ended with $$status, not $(3)"; exit 1; }
	@test -s $(SPARES_CASES)/$(1).expect || { echo "FAIL  check-spares-cases: no $(SPARES_CASES)/$(1).expect"; exit 1; }
	@while read -r line; do \
	    grep -Eq -- "$$line" $(SPARES_DIR)/cases/$(1).rpt || { echo "FAIL  check-spares-cases: $(1) misses $$line"; exit 1; }; \
	done < $(SPARES_CASES)/$(1).expect
	@echo "PASS  check-spares-cases: $(1)"
endef

check-spares-cases:
	@mkdir -p $(SPARES_DIR)/cases
	$(call spares_case,frozen,--def $(SPARES_CASES)/frozen.def,0)
	$(call spares_case,eco,--def $(SPARES_CASES)/eco.def,0)
	$(call spares_case,metal,--def $(SPARES_CASES)/metal.def --used $(SPARES_CASES)/metal_used.txt,0)
	$(call spares_case,faults,--def $(SPARES_CASES)/faults.def --version eco,1)
	$(call spares_case,bad_used,--def $(SPARES_CASES)/metal.def --used $(SPARES_CASES)/bad_used.txt,1)
	$(call spares_case,missing_used,--def $(SPARES_CASES)/metal.def --used $(SPARES_CASES)/missing_used.txt,1)
	$(call spares_case,unknown_master,--def $(SPARES_CASES)/unknown_master.def,1)
	$(call spares_case,garbled,--def $(SPARES_CASES)/garbled.def,1)
	$(call spares_case,no_direction,$(SPARES_NO_DIRECTION),1)
	@echo "PASS  check-spares-cases: 9 cases"
