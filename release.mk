# Release comparison

RELEASE_REFERENCE := tests/cases/release_1_0/top_view.json
RELEASE_COMMIT := e30ca8d85798085eec4f06cc00ad617f674d2e18
RELEASE_CHECK_DIR ?= $(BUILD)/release_check
TOP_VIEW := python3 scripts/top_view.py

.PHONY: compare-release compare-release-fails release-reference

# Inputs of one version: its views folder and its final DEF
define top_view_inputs
--abstract $(1)/$(DESIGN_TOP).lef --def $(2) --sdc func=$(1)/func.sdc --sdc shift=$(1)/shift.sdc \
    --lef $(CELL_LEFS) $(MACRO_LEFS)
endef

# Compare every version with release 1.0
# Outline, pins, pin order, macros and port budgets must be those of the reference. The
# 1.2 GHz grade is compared with its own clk period in place of the reference's.
# The derivative at slice width 4 is compared in the outline of its settings. Its pin and
# macro places are reported, and the rest must be the reference's: pin names, layers,
# sizes and order along each edge, macro masters, orientations and order from west to
# east, and the port budgets.
# Every version is compared even when another fails, so that one run reports all five.
compare-release:
	@echo "compare-release: frozen block, $(VIEWS_ROOT)/frozen and $(LAYOUT_DIR)/final.def"
	$(TOP_VIEW) compare --reference $(RELEASE_REFERENCE) \
	    $(call top_view_inputs,$(VIEWS_ROOT)/frozen,$(LAYOUT_DIR)/final.def); \
	frozen=$$?; \
	echo "compare-release: ECO, $(VIEWS_ROOT)/eco and $(ECO_LAYOUT_DIR)/final.def"; \
	$(TOP_VIEW) compare --reference $(RELEASE_REFERENCE) \
	    $(call top_view_inputs,$(VIEWS_ROOT)/eco,$(ECO_LAYOUT_DIR)/final.def); \
	eco=$$?; \
	echo "compare-release: metal-only change, $(VIEWS_ROOT)/metal and $(METAL_LAYOUT_DIR)/final.def"; \
	$(TOP_VIEW) compare --reference $(RELEASE_REFERENCE) \
	    $(call top_view_inputs,$(VIEWS_ROOT)/metal,$(METAL_LAYOUT_DIR)/final.def); \
	metal=$$?; \
	echo "compare-release: 1.2 GHz grade, $(VIEWS_ROOT)/fast and $(FAST_DIR)/layout/final.def"; \
	$(TOP_VIEW) compare --reference $(RELEASE_REFERENCE) \
	    $(call top_view_inputs,$(VIEWS_ROOT)/fast,$(FAST_DIR)/layout/final.def) --period func:clk=$(FAST_PERIOD_PS); \
	fast=$$?; \
	echo "compare-release: derivative, $(WIDE_VIEWS_DIR) and $(WIDE_DIR)/layout/final.def"; \
	$(TOP_VIEW) compare --reference $(RELEASE_REFERENCE) \
	    $(call top_view_inputs,$(WIDE_VIEWS_DIR),$(WIDE_DIR)/layout/final.def) --own-outline $(WIDE_BLOCK_SIZE); \
	wide=$$?; \
	echo "compare-release: frozen block ended with $$frozen, ECO with $$eco, metal-only change with $$metal, grade with $$fast, derivative with $$wide"; \
	test $$frozen -eq 0 && test $$eco -eq 0 && test $$metal -eq 0 && test $$fast -eq 0 && test $$wide -eq 0

# Show the comparison failing on a moved pin, a moved macro and a wrong grade period
# The clock pin of the frozen abstract is moved 0.144 um east, the first partial-sum
# macro of the frozen DEF one site east, and the grade is compared as if its period were
# 800 ps. The derivative's first two north pins swap places in copies of its abstract and
# DEF, and its first partial-sum macro is turned from FN to N in a copy of its DEF. Each
# must end with 1, not 2, and be named.
MOVED_PIN_DIR := $(RELEASE_CHECK_DIR)/moved_pin
MOVED_MACRO_DEF := $(RELEASE_CHECK_DIR)/moved_macro.def
WIDE_RELEASE_CHECK_DIR ?= $(BUILD)/release_check_wide
WIDE_SWAPPED_DIR := $(WIDE_RELEASE_CHECK_DIR)/swapped_pins
WIDE_FLIPPED_DEF := $(WIDE_RELEASE_CHECK_DIR)/flipped_macro.def

compare-release-fails:
	mkdir -p $(MOVED_PIN_DIR)
	cp $(VIEWS_ROOT)/frozen/func.sdc $(VIEWS_ROOT)/frozen/shift.sdc $(MOVED_PIN_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    move = lambda match: "%s%.3f %s %.3f" % (match.group(1), float(match.group(2)) + 0.144, \
	        match.group(3), float(match.group(4)) + 0.144); \
	    text, count = re.subn(r"(PIN clk\b.*?RECT\s+)(\S+) (\S+) (\S+)", move, text, count=1, flags=re.S); \
	    assert count == 1, "no pin clk in the abstract"; open(sys.argv[2], "w").write(text)' \
	    $(VIEWS_ROOT)/frozen/$(DESIGN_TOP).lef $(MOVED_PIN_DIR)/$(DESIGN_TOP).lef
	$(TOP_VIEW) compare --reference $(RELEASE_REFERENCE) \
	    $(call top_view_inputs,$(MOVED_PIN_DIR),$(LAYOUT_DIR)/final.def) > $(RELEASE_CHECK_DIR)/moved_pin.rpt; \
	status=$$?; cat $(RELEASE_CHECK_DIR)/moved_pin.rpt; \
	test $$status -eq 1 || { echo "the comparison ended with $$status, not 1"; exit 1; }
	grep -Eq '^FAIL  abstract: 1 of 609 pins differ \(1 changed, 0 missing, 0 added\)$$' \
	    $(RELEASE_CHECK_DIR)/moved_pin.rpt
	grep -Eq '^      clk: M5 [0-9.]+ 0\.000 [0-9.]+ 0\.084 where the reference has M5 ' \
	    $(RELEASE_CHECK_DIR)/moved_pin.rpt

	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text, count = re.subn(r"(- u_psum\\/g_ram\\\[0\\\]\.u_ram\\/u_macro fakeregfile_128x64 .*?\( )(\d+)", \
	        lambda match: match.group(1) + str(int(match.group(2)) + 54), text, count=1); \
	    assert count == 1, "no partial-sum macro in the DEF"; open(sys.argv[2], "w").write(text)' \
	    $(LAYOUT_DIR)/final.def $(MOVED_MACRO_DEF)
	$(TOP_VIEW) compare --reference $(RELEASE_REFERENCE) \
	    $(call top_view_inputs,$(VIEWS_ROOT)/frozen,$(MOVED_MACRO_DEF)) > $(RELEASE_CHECK_DIR)/moved_macro.rpt; \
	status=$$?; cat $(RELEASE_CHECK_DIR)/moved_macro.rpt; \
	test $$status -eq 1 || { echo "the comparison ended with $$status, not 1"; exit 1; }
	grep -Eq '^FAIL  macros: 1 of 16 macros differ \(1 changed, 0 missing, 0 added\)$$' \
	    $(RELEASE_CHECK_DIR)/moved_macro.rpt
	grep -Eq '^      u_psum/g_ram\[0\]\.u_ram/u_macro: fakeregfile_128x64 [NFS]+ at [0-9.]+ [0-9.]+ where the reference has ' \
	    $(RELEASE_CHECK_DIR)/moved_macro.rpt
	rm -f $(MOVED_MACRO_DEF)

	$(TOP_VIEW) compare --reference $(RELEASE_REFERENCE) \
	    $(call top_view_inputs,$(VIEWS_ROOT)/fast,$(FAST_DIR)/layout/final.def) --period func:clk=800 \
	    > $(RELEASE_CHECK_DIR)/wrong_period.rpt; \
	status=$$?; cat $(RELEASE_CHECK_DIR)/wrong_period.rpt; \
	test $$status -eq 1 || { echo "the comparison ended with $$status, not 1"; exit 1; }
	grep -Eq '^      clock clk: period $(FAST_PERIOD_PS).0 where the reference has 800.0$$' $(RELEASE_CHECK_DIR)/wrong_period.rpt

	@mkdir -p $(WIDE_SWAPPED_DIR)
	cp $(WIDE_VIEWS_DIR)/func.sdc $(WIDE_VIEWS_DIR)/shift.sdc $(WIDE_SWAPPED_DIR)
	python3 tests/release/swap_pins.py --abstract $(WIDE_VIEWS_DIR)/$(DESIGN_TOP).lef $(WIDE_SWAPPED_DIR)/$(DESIGN_TOP).lef \
	    --def $(WIDE_DIR)/layout/final.def $(WIDE_SWAPPED_DIR)/final.def 's_axis_tdata[0]' 's_axis_tdata[1]'
	$(TOP_VIEW) compare --reference $(RELEASE_REFERENCE) \
	    $(call top_view_inputs,$(WIDE_SWAPPED_DIR),$(WIDE_SWAPPED_DIR)/final.def) --own-outline $(WIDE_BLOCK_SIZE) \
	    > $(WIDE_RELEASE_CHECK_DIR)/swapped_pins.rpt; \
	status=$$?; grep -v '^note' $(WIDE_RELEASE_CHECK_DIR)/swapped_pins.rpt; \
	test $$status -eq 1 || { echo "the comparison ended with $$status, not 1"; exit 1; }
	grep -Eq '^FAIL  pin order: 1 of 4 edges differ$$' $(WIDE_RELEASE_CHECK_DIR)/swapped_pins.rpt
	grep -Eq '^      north: 198 pins where the reference has 198, first change at position 1: s_axis_tdata\[1\] where the reference has s_axis_tdata\[0\]$$' \
	    $(WIDE_RELEASE_CHECK_DIR)/swapped_pins.rpt
	grep -Eq '^1 of 9 groups differ from the reference$$' $(WIDE_RELEASE_CHECK_DIR)/swapped_pins.rpt
	rm -f $(WIDE_SWAPPED_DIR)/final.def

	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text, count = re.subn(r"(- u_psum\\/g_ram\\\[0\\\]\.u_ram\\/u_macro fakeregfile_128x64 .*?\) )FN ", r"\1N ", text, count=1); \
	    assert count == 1, "no partial-sum macro facing FN in the DEF"; open(sys.argv[2], "w").write(text)' \
	    $(WIDE_DIR)/layout/final.def $(WIDE_FLIPPED_DEF)
	$(TOP_VIEW) compare --reference $(RELEASE_REFERENCE) \
	    $(call top_view_inputs,$(WIDE_VIEWS_DIR),$(WIDE_FLIPPED_DEF)) --own-outline $(WIDE_BLOCK_SIZE) \
	    > $(WIDE_RELEASE_CHECK_DIR)/flipped_macro.rpt; \
	status=$$?; grep -v '^note' $(WIDE_RELEASE_CHECK_DIR)/flipped_macro.rpt; \
	test $$status -eq 1 || { echo "the comparison ended with $$status, not 1"; exit 1; }
	grep -Eq '^FAIL  macros: 1 of 16 macros differ \(1 changed, 0 missing, 0 added\)$$' $(WIDE_RELEASE_CHECK_DIR)/flipped_macro.rpt
	grep -Eq '^      u_psum/g_ram\[0\]\.u_ram/u_macro: fakeregfile_128x64 N where the reference has fakeregfile_128x64 FN$$' \
	    $(WIDE_RELEASE_CHECK_DIR)/flipped_macro.rpt
	grep -Eq '^1 of 9 groups differ from the reference$$' $(WIDE_RELEASE_CHECK_DIR)/flipped_macro.rpt
	rm -f $(WIDE_FLIPPED_DEF)
	@echo "the release comparison rejects a moved clock pin, a moved partial-sum macro, a grade period of 800 ps,"
	@echo "and a derivative with two north pins swapped or a partial-sum macro flipped"

# Write the reference
# Run this on a build of release 1.0 only, for example with BUILD pointing at a fresh
# clone's build folder. Later releases are compared with it, and the script refuses a
# build whose stamped sources differ from the release commit.
release-reference:
	$(TOP_VIEW) generate --out $(RELEASE_REFERENCE) --commit $(RELEASE_COMMIT) --build $(BUILD) \
	    --stamps $(STAMP_DIR) --command 'make release-reference' \
	    $(call top_view_inputs,$(VIEWS_ROOT)/frozen,$(LAYOUT_DIR)/final.def)
