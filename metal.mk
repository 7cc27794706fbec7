# Metal-only change sources and tests

# Patched copy
# The metal-only change and its tests are patches, applied in name order to a copy
# of the late change's copy. eco.mk takes only eco/*.patch, so the late change's
# copy must not hold them already.
METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_SIGNOFF_CONFIG := signoff/pisolite_npu_metal.toml

.PHONY: metal-source metal-unit-test metal-bench metal-extra-bench metal-tests-fail-eco metal-function

$(STAMP_DIR)/metal_source.sum: $(ECO_SRC)/design.json FORCE
	$(call content_stamp,$(METAL_PATCHES) $(STAMP_DIR)/eco_source.sum)

$(METAL_SRC)/design.json: $(STAMP_DIR)/metal_source.sum
	@for patch in $(METAL_PATCHES); do \
	    if patch -p1 --reverse --dry-run --force --quiet -d $(ECO_SRC) < $$patch > /dev/null 2>&1; then \
	        echo "FAIL  metal-source: $$patch is already in $(ECO_SRC)"; exit 1; \
	    fi; \
	done
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_DIR)
	cp -r $(ECO_SRC) $(METAL_SRC)
	for patch in $(METAL_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --forward --no-backup-if-mismatch --quiet -d $(METAL_SRC) < $$patch || exit 1; \
	done
	! grep -n 'build/eco/' $(METAL_SRC)/design.json \
	    || { echo "FAIL  metal-source: $(METAL_SRC)/design.json names files of the late change's copy"; exit 1; }
	touch $@

metal-source: $(METAL_SRC)/design.json

# Runs of the extra bench
# The bench's own list is full, so the runs of the clearing write stand in the
# sign-off configuration as an extra bench of the same testbench. The sign-off
# command's bench check leaves extra benches out, so they run here, in a copy of
# the sources whose design.json lists only those runs.
define metal_extra_runs
	python3 -c 'import json, sys, tomllib; \
	    benches = tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []); \
	    design = json.load(open(sys.argv[2])); \
	    assert len(benches) == 1, "one extra bench expected in " + sys.argv[1]; \
	    assert benches[0]["top"] == design["bench"]["top"], "the extra bench must be the design bench"; \
	    assert benches[0]["files"] == design["bench"]["files"], "the extra bench must take the copy bench files"; \
	    design["bench"]["plusargs"] = benches[0]["plusargs"]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2); \
	    print("extra bench runs: " + ", ".join(benches[0]["plusargs"]))' \
	    $(METAL_SIGNOFF_CONFIG) $(1)
endef

# Tests of the copy
METAL_TESTS := $(BUILD)/metal_tests
METAL_EXTRA := $(METAL_TESTS)/extra

metal-unit-test: $(METAL_SRC)/design.json
	UNIT_BUILD=$(abspath $(METAL_TESTS))/unit bash $(METAL_SRC)/tests/run_units.sh

metal-bench: metal-extra-bench
	BENCH_BUILD=$(abspath $(METAL_TESTS))/bench bash $(METAL_SRC)/tests/run_bench.sh

metal-extra-bench: $(METAL_SRC)/design.json
	rm -rf $(METAL_EXTRA) && mkdir -p $(METAL_EXTRA)
	cp -r $(METAL_SRC) $(METAL_EXTRA)/src
	$(call metal_extra_runs,$(METAL_EXTRA)/src/design.json)
	BENCH_BUILD=$(abspath $(METAL_EXTRA))/bench bash $(METAL_EXTRA)/src/tests/run_bench.sh

# Show the new tests failing on the late change's RTL
# A second copy takes back the late change's ring node, and keeps only the new
# unit bench and the extra bench's runs. Every case of the unit bench must fail
# on a value it reads, and every extra run on a STATUS read, both running to
# their verdict, not stopped by a build error or a watchdog.
METAL_ECO := $(METAL_TESTS)/eco
METAL_ECO_RTL := rtl/npu_ring.sv
METAL_UNIT_BENCH := npu_ring_clear
METAL_UNIT_CASES := clear_on_bit_three keep_on_bit_three_low keep_on_other_packets set_again_after_clear \
    packet_order forward_unchanged nothing_else_changes
METAL_ECO_UNIT := $(abspath $(METAL_ECO))/unit
METAL_ECO_BENCH := $(abspath $(METAL_ECO))/bench

metal-tests-fail-eco: $(METAL_SRC)/design.json
	rm -rf $(METAL_ECO) && mkdir -p $(METAL_ECO)
	cp -r $(METAL_SRC) $(METAL_ECO)/src
	cp $(ECO_SRC)/$(METAL_ECO_RTL) $(METAL_ECO)/src/rtl/
	! cmp -s $(METAL_SRC)/$(METAL_ECO_RTL) $(METAL_ECO)/src/$(METAL_ECO_RTL) \
	    || { echo "the late change's ring node is the metal-only change's"; exit 1; }
	find $(METAL_ECO)/src/tests/unit -name '*_tb.sv' ! -name $(METAL_UNIT_BENCH)_tb.sv -delete
	$(call metal_extra_runs,$(METAL_ECO)/src/design.json)
	@echo "unit bench on the late change's RTL"
	UNIT_BUILD=$(METAL_ECO_UNIT) bash $(METAL_ECO)/src/tests/run_units.sh > $(METAL_ECO)/unit.log 2>&1; \
	status=$$?; cat $(METAL_ECO)/unit.log; \
	test $$status -ne 0 || { echo "the unit bench passes on the late change's RTL"; exit 1; }
	@log=$(METAL_ECO_UNIT)/$(METAL_UNIT_BENCH)_tb/run.log; \
	grep -Eq '^FAIL $(METAL_UNIT_BENCH), [0-9]+ errors$$' $$log \
	    || { echo "the unit bench did not run to its verdict, see $$log"; exit 1; }; \
	for case in $(METAL_UNIT_CASES); do \
	    grep -E "^FAIL $$case: .* (reads|holds) [0-9a-f]+, .*expected" $$log | head -3; \
	    grep -Eq "^FAIL $$case: .* (reads|holds) [0-9a-f]+, .*expected" $$log \
	        || { echo "case $$case did not fail on a value"; exit 1; }; \
	done
	@echo "extra bench runs on the late change's RTL"
	BENCH_BUILD=$(METAL_ECO_BENCH) bash $(METAL_ECO)/src/tests/run_bench.sh > $(METAL_ECO)/bench.log 2>&1; \
	status=$$?; cat $(METAL_ECO)/bench.log; \
	test $$status -ne 0 || { echo "the extra bench runs pass on the late change's RTL"; exit 1; }
	@runs=$$(ls $(METAL_ECO_BENCH)/run.*.log 2>/dev/null); \
	test -n "$$runs" || { echo "no extra bench run was made"; exit 1; }; \
	for log in $$runs; do \
	    grep -qx 'BENCH FAIL' $$log && ! grep -q 'MISMATCH watchdog' $$log \
	        || { echo "$$log did not run to its verdict"; exit 1; }; \
	    grep -E 'MISMATCH .*register 0x10 reads 0x[0-9a-f]{2}, expected 0x[0-9a-f]{2}' $$log | head -6; \
	    grep -Eq 'MISMATCH .*register 0x10 reads 0x[0-9a-f]{2}, expected 0x[0-9a-f]{2}' $$log \
	        || { echo "$$log did not fail on a STATUS read"; exit 1; }; \
	done
	@echo "every new test fails on the late change's ring node"

# Sign-off of the copy
# The unit benches, the extra bench and the new tests failing on the late change's
# RTL come first. The configuration names the copy build/metal/src, so the sign-off
# part judges the copy of the default build folder.
metal-function: metal-unit-test metal-extra-bench metal-tests-fail-eco
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_metal_function
