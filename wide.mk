# Derivative at slice width 4 (pisolite_npu_wide)
#
# The released RTL with the late change and the metal-only change, at SLICE_WIDTH = 4,
# with the derivative's own timing patches in wide/, laid out at 943 ps in an outline of
# its own. Its layout runs the block's own rules in a make of its own, with the build
# folder, the sources and the derivative's settings as inputs.

WIDE_DIR := $(BUILD)/wide
WIDE_SRC := $(WIDE_DIR)/src
WIDE_PATCHES := $(sort $(wildcard wide/*.patch))
WIDE_SIGNOFF_CONFIG := signoff/pisolite_npu_wide.toml
WIDE_SETTINGS := flow/wide.tcl
WIDE_TESTS := $(BUILD)/wide_tests
WIDE_EXTRA := $(WIDE_TESTS)/extra
WIDE_BENCH_PATCH := wide/2_bench_slice_width.patch

.PHONY: wide-source wide-unit-test wide-bench wide-extra-bench wide-function wide-bench-patch wide-bench-patch-fails
.PHONY: wide-synth wide-place wide-paths wide-check-floorplan wide-cts wide-route wide-gds wide-do

# Patched copy
# A copy of the metal-only change's copy, with the patches of wide/ applied in name
# order: its own paths, the slice width, the testbench's slice width, then the timing
# patches.
$(STAMP_DIR)/wide_source.sum: $(METAL_SRC)/design.json FORCE
	$(call content_stamp,$(WIDE_PATCHES) $(STAMP_DIR)/metal_source.sum)

$(WIDE_SRC)/design.json: $(STAMP_DIR)/wide_source.sum
	@test -n "$(WIDE_PATCHES)" || { echo "FAIL  wide-source: no patch in wide/"; exit 1; }
	rm -rf $(WIDE_SRC) && mkdir -p $(WIDE_DIR)
	cp -r $(METAL_SRC) $(WIDE_SRC)
	for patch in $(WIDE_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --forward --no-backup-if-mismatch --quiet -d $(WIDE_SRC) < $$patch || exit 1; \
	done
	! grep -n 'build/metal/' $(WIDE_SRC)/design.json \
	    || { echo "FAIL  wide-source: $(WIDE_SRC)/design.json names files of the metal-only change's copy"; exit 1; }
	grep -q 'localparam int SLICE_WIDTH = 4;' $(WIDE_SRC)/rtl/npu_pkg.sv \
	    || { echo "FAIL  wide-source: npu_pkg does not set SLICE_WIDTH to 4"; exit 1; }
	touch $@

wide-source: $(WIDE_SRC)/design.json

# Testbench patch
# The derivative's testbench is the released one with its slice width parameter at 4.
# The check compares the patched bench with the metal-only change's, line by line.
WIDE_BENCH_CHECK = python3 scripts/check_bench_patch.py --parameter SLICE_WIDTH --value 4

wide-bench-patch: $(WIDE_SRC)/design.json
	$(WIDE_BENCH_CHECK) $(METAL_SRC)/tb/pisolite_npu_tb.sv $(WIDE_SRC)/tb/pisolite_npu_tb.sv

# A patch with a second change, and one that sets the wrong value, must both fail.
wide-bench-patch-fails: $(METAL_SRC)/design.json
	@rm -rf $(WIDE_TESTS)/bench_patch && mkdir -p $(WIDE_TESTS)/bench_patch
	@failed=0; for case in tests/cases/wide_bench/*.patch; do \
	    copy=$(WIDE_TESTS)/bench_patch/$$(basename $$case .patch).sv; \
	    cp $(METAL_SRC)/tb/pisolite_npu_tb.sv $$copy; \
	    patch --no-backup-if-mismatch --quiet $$copy < $$case || { echo "FAIL  wide-bench-patch-fails: $$case does not apply"; exit 1; }; \
	    if $(WIDE_BENCH_CHECK) $(METAL_SRC)/tb/pisolite_npu_tb.sv $$copy; then \
	        echo "FAIL  wide-bench-patch-fails: $$case passed"; failed=1; \
	    else \
	        echo "PASS  wide-bench-patch-fails: $$case fails"; \
	    fi; \
	done; test $$failed -eq 0

# Saturation run
# The register file preset of the saturation run names a write that depends on the slice
# width. Its patch is written by wide/saturate_preset.py, which must give the committed
# patch again and keep the case's files.
WIDE_SATURATE_PATCH := wide/3_saturate_preset.patch
WIDE_SATURATE_WRITE = python3 wide/saturate_preset.py --source $(METAL_SRC) --case $(METAL_SRC)/tests/cases/saturate

.PHONY: wide-saturate-preset wide-saturate-preset-fails

wide-saturate-preset: $(METAL_SRC)/design.json
	@mkdir -p $(WIDE_TESTS)
	$(WIDE_SATURATE_WRITE) > $(WIDE_TESTS)/saturate_preset.patch
	@cmp -s $(WIDE_TESTS)/saturate_preset.patch $(WIDE_SATURATE_PATCH) \
	    && echo "PASS  wide-saturate-preset: $(WIDE_SATURATE_PATCH) is the generator's" \
	    || { diff $(WIDE_SATURATE_PATCH) $(WIDE_TESTS)/saturate_preset.patch; echo "FAIL  wide-saturate-preset: $(WIDE_SATURATE_PATCH) differs from the generator's"; exit 1; }

# A patch that keeps the block's write count must fail the same comparison.
wide-saturate-preset-fails: $(METAL_SRC)/design.json
	@mkdir -p $(WIDE_TESTS)
	@$(WIDE_SATURATE_WRITE) > $(WIDE_TESTS)/saturate_preset.patch 2> /dev/null
	@if cmp -s $(WIDE_TESTS)/saturate_preset.patch tests/cases/wide_saturate/stale.patch; then \
	    echo "FAIL  wide-saturate-preset-fails: the stale patch passed"; exit 1; \
	else \
	    echo "PASS  wide-saturate-preset-fails: the stale patch differs from the generator's"; \
	fi

# Tests of the copy
# The copy's unit benches, its bench, and the clearing-write run of the extra bench, as
# for the metal-only change. The units take the slice width from npu_pkg.
wide-unit-test: $(WIDE_SRC)/design.json
	UNIT_BUILD=$(abspath $(WIDE_TESTS))/unit bash $(WIDE_SRC)/tests/run_units.sh

wide-bench: wide-extra-bench
	BENCH_BUILD=$(abspath $(WIDE_TESTS))/bench bash $(WIDE_SRC)/tests/run_bench.sh

wide-extra-bench: private METAL_SIGNOFF_CONFIG := $(WIDE_SIGNOFF_CONFIG)
wide-extra-bench: $(WIDE_SRC)/design.json
	rm -rf $(WIDE_EXTRA) && mkdir -p $(WIDE_EXTRA)
	cp -r $(WIDE_SRC) $(WIDE_EXTRA)/src
	$(call metal_extra_runs,$(WIDE_EXTRA)/src/design.json)
	BENCH_BUILD=$(abspath $(WIDE_EXTRA))/bench bash $(WIDE_EXTRA)/src/tests/run_bench.sh

wide-function: wide-bench-patch wide-saturate-preset wide-unit-test wide-extra-bench
	signoff run $(WIDE_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_wide_function

# Layout of the derivative
# The block's rules, in a make whose build folder is build/wide. The derivative's
# settings reach the flow as GRADE_SETTINGS and are an input of every stage. This file
# holds nothing that a stage reads, so it is not one.
WIDE_MAKE = $(MAKE) --no-print-directory BUILD=$(WIDE_DIR) RTL_DIR=$(WIDE_SRC)/rtl \
    GRADE_SETTINGS=$(WIDE_SETTINGS) GRADE_INPUTS="$(WIDE_SETTINGS)" \
    SIGNOFF_CONFIG=$(WIDE_SIGNOFF_CONFIG) PICTURE=runs/images/$(DESIGN_TOP)_wide_placed.png \
    ROUTED_PICTURE=runs/images/$(DESIGN_TOP)_wide_routed.png

wide-synth: $(WIDE_SRC)/design.json
	$(WIDE_MAKE) synth

wide-place: $(WIDE_SRC)/design.json
	$(WIDE_MAKE) place

wide-check-floorplan: $(WIDE_SRC)/design.json
	$(WIDE_MAKE) check-floorplan

wide-cts: $(WIDE_SRC)/design.json
	$(WIDE_MAKE) cts

wide-route: $(WIDE_SRC)/design.json
	$(WIDE_MAKE) route

wide-gds: $(WIDE_SRC)/design.json
	$(WIDE_MAKE) gds

# Paths of the placed derivative
WIDE_PATH_STAGE ?= 6_detail_place

wide-paths: $(WIDE_SRC)/design.json
	$(WIDE_MAKE) path-groups PATH_STAGE=$(WIDE_PATH_STAGE)

# Any rule of the block on the derivative, as in make wide-do WIDE_TARGETS="clock-report"
WIDE_TARGETS ?=

wide-do: $(WIDE_SRC)/design.json
	$(WIDE_MAKE) $(WIDE_TARGETS)

# Spare groups of the derivative
# The groups come from the derivative's own DEF, so every flop there must lie within
# reach of a complete group, as in the frozen block.
WIDE_SPARES_DIR := $(WIDE_DIR)/spares

.PHONY: wide-check-spares signoff-wide

wide-check-spares: $(WIDE_SRC)/design.json
	$(WIDE_MAKE) $(WIDE_DIR)/layout/final.def
	@mkdir -p $(WIDE_SPARES_DIR)
	$(CHECK_SPARES) --reference $(WIDE_DIR)/layout/final.def --def $(WIDE_DIR)/layout/final.def --version frozen \
	    | tee $(WIDE_SPARES_DIR)/wide.rpt; test $${PIPESTATUS[0]} -eq 0

# Sign-off of the derivative
# The copy passes its unit benches, its bench patch and saturation run checks, its
# layout is built to the GDS, and the block's own checks run on it, before the sign-off
# command.
signoff-wide: wide-bench-patch wide-saturate-preset wide-unit-test wide-extra-bench wide-check-spares
	$(WIDE_MAKE) signoff-frozen SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# Jobs of the derivative in CI
# Its copy's checks, tests and bench, its synthesis, the proof of that netlist against
# the copy's RTL, and the early sign-off of its constraints on that netlist.
.PHONY: ci-wide
ci-wide: wide-function wide-bench-patch-fails wide-saturate-preset-fails
	$(WIDE_MAKE) synth equivalence-synth
	signoff run $(WIDE_SIGNOFF_CONFIG) --early $(WIDE_DIR)/synth/$(DESIGN_TOP).v
