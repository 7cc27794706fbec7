# 1.2 GHz grade (pisolite_npu_fast)
#
# The grade is the released RTL with the late change and the metal-only change, plus
# the grade's own timing patches in fast/, laid out anew at an 833 ps core period in
# the released outline. Its layout runs the block's own rules in a make of its own,
# with the build folder, the sources, the period and the grade's settings as inputs.

FAST_DIR := $(BUILD)/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PATCHES := $(sort $(wildcard fast/*.patch))
FAST_SIGNOFF_CONFIG := signoff/pisolite_npu_fast.toml
FAST_PERIOD_PS := 833
FAST_SETTINGS := flow/grade_fast.tcl
# At the default effort the 833 ps netlist takes 6,945 um2 with the token copies, a
# starting utilization of 55.3%; at high effort 6,795 um2 (54.1%) for the same estimate.
FAST_SYNTH_EFFORT := high
FAST_TESTS := $(BUILD)/fast_tests
FAST_EXTRA := $(FAST_TESTS)/extra

.PHONY: fast-source fast-unit-test fast-bench fast-extra-bench fast-function
.PHONY: fast-synth fast-place fast-paths fast-check-floorplan fast-cts fast-route fast-gds

# Patched copy
# A copy of the metal-only change's copy, with the patches of fast/ applied in name
# order. The first gives the copy its own paths and the 833 ps clock; the others are
# the grade's timing patches.
$(STAMP_DIR)/fast_source.sum: $(METAL_SRC)/design.json FORCE
	$(call content_stamp,$(FAST_PATCHES) $(STAMP_DIR)/metal_source.sum)

$(FAST_SRC)/design.json: $(STAMP_DIR)/fast_source.sum
	@test -n "$(FAST_PATCHES)" || { echo "FAIL  fast-source: no patch in fast/"; exit 1; }
	rm -rf $(FAST_SRC) && mkdir -p $(FAST_DIR)
	cp -r $(METAL_SRC) $(FAST_SRC)
	for patch in $(FAST_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --forward --no-backup-if-mismatch --quiet -d $(FAST_SRC) < $$patch || exit 1; \
	done
	! grep -n 'build/metal/' $(FAST_SRC)/design.json \
	    || { echo "FAIL  fast-source: $(FAST_SRC)/design.json names files of the metal-only change's copy"; exit 1; }
	grep -q '"period_ns": 0.833' $(FAST_SRC)/design.json \
	    || { echo "FAIL  fast-source: $(FAST_SRC)/design.json does not give clk 0.833 ns"; exit 1; }
	touch $@

fast-source: $(FAST_SRC)/design.json

# Tests of the copy
# The copy's unit benches, its bench, and the clearing-write run of the extra bench, as
# for the metal-only change.
fast-unit-test: $(FAST_SRC)/design.json
	UNIT_BUILD=$(abspath $(FAST_TESTS))/unit bash $(FAST_SRC)/tests/run_units.sh

fast-bench: fast-extra-bench
	BENCH_BUILD=$(abspath $(FAST_TESTS))/bench bash $(FAST_SRC)/tests/run_bench.sh

fast-extra-bench: private METAL_SIGNOFF_CONFIG := $(FAST_SIGNOFF_CONFIG)
fast-extra-bench: $(FAST_SRC)/design.json
	rm -rf $(FAST_EXTRA) && mkdir -p $(FAST_EXTRA)
	cp -r $(FAST_SRC) $(FAST_EXTRA)/src
	$(call metal_extra_runs,$(FAST_EXTRA)/src/design.json)
	BENCH_BUILD=$(abspath $(FAST_EXTRA))/bench bash $(FAST_EXTRA)/src/tests/run_bench.sh

fast-function: fast-unit-test fast-extra-bench
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_fast_function

# Layout of the grade
# The block's rules, in a make whose build folder is build/fast. The period reaches the
# constraints as CORE_PERIOD_PS and the grade's settings reach the flow as
# GRADE_SETTINGS; both, and this file, are inputs of every stage.
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_DIR) RTL_DIR=$(FAST_SRC)/rtl \
    CORE_PERIOD_PS=$(FAST_PERIOD_PS) SYNTH_EFFORT=$(FAST_SYNTH_EFFORT) GRADE_SETTINGS=$(FAST_SETTINGS) GRADE_INPUTS="fast.mk $(FAST_SETTINGS)" \
    SIGNOFF_CONFIG=$(FAST_SIGNOFF_CONFIG) PICTURE=runs/images/$(DESIGN_TOP)_fast_placed.png \
    ROUTED_PICTURE=runs/images/$(DESIGN_TOP)_fast_routed.png

fast-synth: $(FAST_SRC)/design.json
	$(FAST_MAKE) synth

fast-place: $(FAST_SRC)/design.json
	$(FAST_MAKE) place

fast-check-floorplan: $(FAST_SRC)/design.json
	$(FAST_MAKE) check-floorplan

fast-cts: $(FAST_SRC)/design.json
	$(FAST_MAKE) cts

fast-route: $(FAST_SRC)/design.json
	$(FAST_MAKE) route

fast-gds: $(FAST_SRC)/design.json
	$(FAST_MAKE) gds

# Paths of the placed grade
# The worst setup paths at SS on the detailed placement, grouped by the units of their
# start and end, with a histogram of endpoint slack.
FAST_PATH_STAGE ?= 6_detail_place

fast-paths: $(FAST_SRC)/design.json
	$(FAST_MAKE) path-groups PATH_STAGE=$(FAST_PATH_STAGE)

# Spare groups of the grade
# The groups come from the grade's own DEF, so every flop there must lie within reach
# of a complete group, as in the frozen block.
FAST_SPARES_DIR := $(FAST_DIR)/spares

.PHONY: fast-check-spares fast-accumulate-slack signoff-fast

fast-check-spares: $(FAST_SRC)/design.json
	$(FAST_MAKE) $(FAST_DIR)/layout/final.def
	@mkdir -p $(FAST_SPARES_DIR)
	$(CHECK_SPARES) --reference $(FAST_DIR)/layout/final.def --def $(FAST_DIR)/layout/final.def --version frozen \
	    | tee $(FAST_SPARES_DIR)/fast.rpt; test $${PIPESTATUS[0]} -eq 0

# Accumulate slack of the grade on sign-off's parasitics
fast-accumulate-slack: private LAYOUT_DIR := $(FAST_DIR)/accumulate
fast-accumulate-slack:
	@mkdir -p $(FAST_DIR)/accumulate
	CORE_PERIOD_PS=$(FAST_PERIOD_PS) GRADE_SETTINGS=$(FAST_SETTINGS) REPORT_DEF=$(FAST_DIR)/layout/final.def \
	REPORT_SPEF=$(BUILD)/signoff/$(DESIGN_TOP)_fast/parasitics/SS.spef \
	$(call run_script,scripts/accumulate_slack.tcl,fast); \
	status=$$?; grep -E '^(FAIL|accumulate slack)' $(FAST_DIR)/accumulate/fast.log; test $$status -eq 0

# Sign-off of the grade
# The grade's copy passes its unit benches, which catch every mutant of its token
# copies, its layout is built to the GDS, and the block's own checks run on it, before
# the sign-off command.
signoff-fast: fast-unit-test fast-unit-mutants fast-extra-bench fast-check-spares
	$(FAST_MAKE) signoff-frozen SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# Any rule of the block on the grade, as in make fast-do FAST_TARGETS="clock-report"
FAST_TARGETS ?=

.PHONY: fast-do
fast-do: $(FAST_SRC)/design.json
	$(FAST_MAKE) $(FAST_TARGETS)

# Jobs of the grade in CI
# Its copy's tests and bench, its synthesis, the proof of that netlist against the
# copy's RTL, and the early sign-off of its constraints on that netlist.
.PHONY: ci-fast
ci-fast: fast-function
	$(FAST_MAKE) synth equivalence-synth
	signoff run $(FAST_SIGNOFF_CONFIG) --early $(FAST_DIR)/synth/$(DESIGN_TOP).v
