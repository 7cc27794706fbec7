# Unit benches on broken copies
# Each patch in tests/cases/unit_fails breaks one unit in a scratch copy of rtl/, sim/
# and tests/. The unit benches must fail on the copy, and the bench of that unit must
# run to its end and name the fault in a FAIL line of the expected kind.

UNIT_FAILS_DIR := $(BUILD)/unit_gate_fails

# An SRAM wrapper whose macro clock pins take clk past the gate must show extra
# edges at all four pins of npu_sram_gate.
UNGATED_MACRO_CLOCK_FAILURES := \
    '^FAIL 256x64 clk, cycle [0-9]+: [0-9]+ rising edges, expected 0' \
    '^FAIL 256x128 clk, cycle [0-9]+: [0-9]+ rising edges, expected 0' \
    '^FAIL 128x64 rclk, cycle [0-9]+: [0-9]+ rising edges, expected 0' \
    '^FAIL 128x64 wclk, cycle [0-9]+: [0-9]+ rising edges, expected 0'

# A write gate whose test enable is held high, the mutant of the clock gate that
# survives the top-level bench, must clock wclk in cycles without a write.
WRITE_GATE_TEST_ENABLE_HIGH_FAILURES := \
    '^FAIL 128x64 wclk, cycle [0-9]+: [0-9]+ rising edges, expected 0'

# A table pair whose read register loads in every cycle must change it between captures.
READ_REGISTER_EVERY_CYCLE_FAILURES := \
    '^FAIL cycle [0-9]+: rd_data changed without a capture'

# A ring node whose core side arms as soon as its own reset ends must take a commit
# that a short core reset just after the commit's byte 3 cancelled.
CORE_RESET_WAIT_UNMENDED_FAILURES := \
    '^FAIL at [0-9]+ ns: cfg_pending rose for a commit cancelled by a short core reset \(0\.3 ns pulse 0\.6 ns after byte 3\)' \
    '^FAIL at [0-9]+ ns: cfg_pending rose for a commit cancelled by a short core reset \(14\.0 ns pulse 1\.0 ns after byte 3\)' \
    '^FAIL at [0-9]+ ns: cfg_pending rose for a commit cancelled by a short core reset \(2\.0 ns pulse 5\.0 ns after byte 3\)' \
    '^FAIL at [0-9]+ ns: cfg_pending rose for a commit cancelled by a short core reset \(1\.0 ns pulse 15\.0 ns after byte 3\)' \
    '^FAIL at [0-9]+ ns: core after a commit cancelled by a short core reset \(.*\): core holds [0-9a-f]+ valid 1' \
    '^FAIL at [0-9]+ ns: STATUS after a commit cancelled by a short core reset \(.*\): read 13 from 10, expected 03' \
    '^FAIL npu_ring, [0-9]+ errors'

.PHONY: unit-gate-fails

# Run the unit benches on one broken copy
# Arguments: the patch's name, the unit whose bench must fail, and the expected lines.
define unit_fails_case
	@echo "unit-gate-fails: $(1) must fail $(2)"
	rm -rf $(UNIT_FAILS_DIR)/$(1) && mkdir -p $(UNIT_FAILS_DIR)/$(1)
	cp -r rtl sim tests $(UNIT_FAILS_DIR)/$(1)/
	patch -p1 --no-backup-if-mismatch -d $(UNIT_FAILS_DIR)/$(1) < tests/cases/unit_fails/$(1).patch
	(cd $(UNIT_FAILS_DIR)/$(1) && UNIT_BUILD=$$PWD/build bash tests/run_units.sh > units.log 2>&1); \
	status=$$?; cat $(UNIT_FAILS_DIR)/$(1)/units.log; \
	test $$status -ne 0 || { echo "the unit benches pass on $(1)"; exit 1; }
	grep -q '^FAIL  $(2): exit' $(UNIT_FAILS_DIR)/$(1)/units.log || { echo "$(2) did not run to a FAIL on $(1)"; exit 1; }
	for failure in $(3); do \
	    grep -Eq "$$failure" $(UNIT_FAILS_DIR)/$(1)/build/$(2)_tb/run.log || { echo "missing: $$failure"; exit 1; }; \
	done
endef

unit-gate-fails:
	$(call unit_fails_case,ungated_macro_clock,npu_sram_gate,$(UNGATED_MACRO_CLOCK_FAILURES))
	$(call unit_fails_case,write_gate_test_enable_high,npu_sram_gate,$(WRITE_GATE_TEST_ENABLE_HIGH_FAILURES))
	$(call unit_fails_case,read_register_every_cycle,npu_table_pair,$(READ_REGISTER_EVERY_CYCLE_FAILURES))
	$(call unit_fails_case,core_reset_wait_unmended,npu_ring,$(CORE_RESET_WAIT_UNMENDED_FAILURES))
	@echo "the unit benches reject an ungated SRAM clock, a write gate held open, a read register that loads in every cycle and a ring node that takes a commit cancelled by a short core reset"
