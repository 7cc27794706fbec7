# ECO sources and tests

# Patched copy
# The late change and its tests are patches, applied in name order to a copy of the
# frozen sources, so that the frozen block still builds from rtl/ as it was signed off.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl sim tb tests model design.json
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort)

.PHONY: eco-source

# Saturation case
# The case exists only in the copy and is generated there, never committed.
# Its run presets a partial sum through plusargs that the generator prints,
# which must stand exactly so in one of the copy's bench runs.
define eco_saturate_case
	python3 $(ECO_SRC)/model/gen_cases.py saturate > $(ECO_DIR)/saturate_case.log || exit 1; \
	cat $(ECO_DIR)/saturate_case.log; \
	plusargs=$$(sed -n 's/^  plusargs //p' $(ECO_DIR)/saturate_case.log); \
	if [ -z "$$plusargs" ]; then echo "the saturation case was not generated"; exit 1; fi; \
	grep -qF -- "+case=saturate $$plusargs\"" $(ECO_SRC)/design.json \
	    || { echo "no bench run in $(ECO_SRC)/design.json has +case=saturate $$plusargs"; exit 1; }
endef

$(STAMP_DIR)/eco_source.sum: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_COPIED_FILES))

$(ECO_SRC)/design.json: $(STAMP_DIR)/eco_source.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(eco_saturate_case)
	touch $@

eco-source: $(ECO_SRC)/design.json

# Tests of the copy
ECO_TESTS := $(BUILD)/eco_tests

.PHONY: eco-unit-test eco-bench eco-tests-fail-frozen

eco-unit-test: $(ECO_SRC)/design.json
	UNIT_BUILD=$(abspath $(ECO_TESTS))/unit bash $(ECO_SRC)/tests/run_units.sh

eco-bench: $(ECO_SRC)/design.json
	BENCH_BUILD=$(abspath $(ECO_TESTS))/bench bash $(ECO_SRC)/tests/run_bench.sh

# Show the new tests failing on the frozen RTL
# A second copy takes back the frozen partial-sum store, and
# keeps only the new unit bench and the saturation run. The saturation run is
# made twice, because the register file's check of the written word stops it
# before the outputs are compared. As it stands it must fail on that word, and
# without the check it must fail on its outputs. Both runs must take the preset,
# and every failure must come from a wrong value, not from a build error or a
# time-out.
ECO_FROZEN := $(ECO_TESTS)/frozen
ECO_FROZEN_RTL := rtl/npu_psum.sv
ECO_FROZEN_UNIT := $(abspath $(ECO_FROZEN))/unit
ECO_FROZEN_BENCH := $(abspath $(ECO_FROZEN))/bench

eco-tests-fail-frozen: $(ECO_SRC)/design.json
	rm -rf $(ECO_FROZEN) && mkdir -p $(ECO_FROZEN)
	cp -r $(ECO_SRC) $(ECO_FROZEN)/src
	cp $(ECO_FROZEN_RTL) $(ECO_FROZEN)/src/rtl/
	find $(ECO_FROZEN)/src/tests/unit -name '*_tb.sv' ! -name npu_psum_tb.sv -delete
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); runs = [run for run in design["bench"]["plusargs"] if "+case=saturate" in run]; assert len(runs) == 1 and " +regfile_expect=" in runs[0], "one saturation run with a word check expected"; design["bench"]["plusargs"] = runs + [runs[0].split(" +regfile_expect=")[0]]; json.dump(design, open(sys.argv[1], "w"), indent=2)' $(ECO_FROZEN)/src/design.json
	@echo "unit bench on the frozen RTL"
	UNIT_BUILD=$(ECO_FROZEN_UNIT) bash $(ECO_FROZEN)/src/tests/run_units.sh > $(ECO_FROZEN)/unit.log 2>&1; \
	status=$$?; cat $(ECO_FROZEN)/unit.log; \
	test $$status -ne 0 || { echo "the unit bench passes on the frozen RTL"; exit 1; }
	grep -q '^FAIL  npu_psum: exit' $(ECO_FROZEN)/unit.log || { echo "the unit bench did not run to its verdict"; exit 1; }
	grep '^FAIL ' $(ECO_FROZEN_UNIT)/npu_psum_tb/run.log | head -12
	@echo "saturation run on the frozen RTL, with and without the check of the written word"
	BENCH_BUILD=$(ECO_FROZEN_BENCH) bash $(ECO_FROZEN)/src/tests/run_bench.sh > $(ECO_FROZEN)/bench.log 2>&1; \
	status=$$?; cat $(ECO_FROZEN)/bench.log; \
	test $$status -ne 0 || { echo "the saturation run passes on the frozen RTL"; exit 1; }
	word_log=$$(ls $(ECO_FROZEN_BENCH)/run.*case=saturate*regfile_expect=*.log); \
	output_log=$$(ls $(ECO_FROZEN_BENCH)/run.*case=saturate*.log | grep -v regfile_expect=); \
	grep -q 'regfile preset: write .* takes' "$$word_log" && grep -q 'regfile preset: write .* takes' "$$output_log" \
	    || { echo "the saturation run did not take the preset"; exit 1; }; \
	grep -q 'regfile expect: write .* is [0-9a-f]*, expected' "$$word_log" \
	    || { echo "the saturation run did not fail on the written word"; exit 1; }; \
	grep -q 'BENCH FAIL' "$$output_log" && grep -q 'MISMATCH output' "$$output_log" \
	    || { echo "the saturation run without the word check did not fail on its outputs"; exit 1; }; \
	grep -h 'regfile preset: write' "$$word_log" | head -4; \
	grep -h 'regfile expect: write' "$$word_log" | head -4; \
	grep -h 'MISMATCH' "$$output_log" | head -12
	@echo "both new tests fail on the frozen partial-sum store"

# Saturation run on the routed netlist
# The copy's saturation run, on the ECO's routed netlist with the kit's cell models
# and the copy's register file model. Every partial-sum macro must take the preset
# and then write its expected word. ECO_SIM_NETLIST names another netlist to run.
ECO_SIM_NETLIST ?= $(ECO_DIR)/layout/final.v
ECO_SATURATE_SIM_DIR := $(ECO_DIR)/saturate_sim
ECO_SIM_MODELS := $(filter-out sim/fakeregfile_128x64.sv,$(MACRO_MODELS)) $(ECO_SRC)/sim/fakeregfile_128x64.sv

.PHONY: eco-saturate-sim

eco-saturate-sim: private MACRO_MODELS := $(ECO_SIM_MODELS)
eco-saturate-sim: $(ECO_SRC)/design.json
	$(call need_file,$(ECO_SIM_NETLIST))
	$(call write_file_list,$(ECO_SATURATE_SIM_DIR),$(ECO_SIM_NETLIST),$(ECO_SRC)/tb/pisolite_npu_tb.sv)
	@python3 -c 'import json, sys; runs = [run for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "+case=saturate" in run]; assert len(runs) == 1 and "+regfile_preset_addr=" in runs[0] and " +regfile_expect=" in runs[0], "one saturation run with a preset and a word check expected"; print(runs[0])' \
	    $(ECO_SRC)/design.json > $(ECO_SATURATE_SIM_DIR)/run.txt || { echo "FAIL  $@: no saturation run"; exit 1; }
	@echo "$@: $$(cat $(ECO_SATURATE_SIM_DIR)/run.txt)"
	@echo "$@: on $(ECO_SIM_NETLIST) ($(SIMULATION_VERSION))"
	@start=$$(date +%s); \
	$(call run_netlist_sim,$(ECO_SATURATE_SIM_DIR),pisolite_npu_tb,$$(cat $(ECO_SATURATE_SIM_DIR)/run.txt)); \
	echo "$@: $$(($$(date +%s) - start)) s"
	@log=$(ECO_SATURATE_SIM_DIR)/sim.log; \
	macros=$$(sed 's/.* +regfile_expect=\([^ ]*\).*/\1/' $(ECO_SATURATE_SIM_DIR)/run.txt | tr ',' '\n' | wc -l); \
	presets=$$(grep -c 'regfile preset: write [0-9]* of word [0-9]* takes ' $$log); \
	words=$$(grep -c 'regfile expect: write [0-9]* of word [0-9]* is [0-9a-f]* as expected' $$log); \
	grep -E 'regfile (preset|expect): ' $$log | head -12; \
	if $(call sim_passed,$(ECO_SATURATE_SIM_DIR),BENCH PASS) && [ $$presets -eq $$macros ] && [ $$words -eq $$macros ]; then \
	    echo "PASS  $@: $$presets of $$macros macros took the preset and wrote the expected word"; \
	else \
	    echo "FAIL  $@: exit $$(cat $(ECO_SATURATE_SIM_DIR)/status 2>/dev/null), $$presets of $$macros presets taken," \
	        "$$words of $$macros words as expected, see $$log"; \
	    exit 1; \
	fi

# Accumulate slack on sign-off's parasitics
# The late change's and the metal-only change's final DEFs, read with the SS parasitics
# that their sign-off runs extracted (make signoff first). The flow's figures come
# from its own extraction.
ACCUMULATE_DIR ?= $(BUILD)/accumulate
ACCUMULATE_VERSIONS := eco metal
accumulate_def = $(if $(filter eco,$(1)),$(ECO_LAYOUT_DIR),$(METAL_LAYOUT_DIR))/final.def
accumulate_spef = $(BUILD)/signoff/$(DESIGN_TOP)_$(1)/parasitics/SS.spef

.PHONY: accumulate-slack accumulate-slack-fails

accumulate-slack: private LAYOUT_DIR := $(ACCUMULATE_DIR)
accumulate-slack:
	@mkdir -p $(ACCUMULATE_DIR)
	@failed=0; \
	$(foreach version,$(ACCUMULATE_VERSIONS), \
	REPORT_DEF=$(call accumulate_def,$(version)) REPORT_SPEF=$(call accumulate_spef,$(version)) \
	$(call run_script,scripts/accumulate_slack.tcl,$(version)) || failed=$$((failed + 1)); \
	grep -E '^(FAIL|accumulate slack)' $(ACCUMULATE_DIR)/$(version).log > $(ACCUMULATE_DIR)/$(version).rpt; \
	echo "accumulate-slack: $(version)"; cat $(ACCUMULATE_DIR)/$(version).rpt;) \
	test $$failed -eq 0

# Show the report failing without its parasitics
accumulate-slack-fails: private LAYOUT_DIR := $(ACCUMULATE_DIR)
accumulate-slack-fails:
	@mkdir -p $(ACCUMULATE_DIR)
	REPORT_DEF=$(call accumulate_def,eco) REPORT_SPEF=$(ACCUMULATE_DIR)/missing.spef \
	$(call run_script,scripts/accumulate_slack.tcl,missing); \
	status=$$?; test $$status -eq 1 || { echo "the report ended with $$status, not 1"; exit 1; }
	grep -q '^FAIL  accumulate slack: no .*missing.spef' $(ACCUMULATE_DIR)/missing.log
	@echo "the accumulate slack report fails without its parasitics"
