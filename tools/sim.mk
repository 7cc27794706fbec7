# Netlist simulations

BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/layout
DESIGN_NETLIST ?= $(BUILD)/synth/pisolite_npu.v
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACRO_NAMES ?= fakeram_256x64 fakeram_256x128 fakeregfile_128x64

NETLIST ?= $(LAYOUT_DIR)/flow_checks.v
SCAN_REPORT ?= $(LAYOUT_DIR)/scan_chains.rpt
SIM_SEED ?= 1
SIM_THREADS := 3
SIM_TIMEOUT := 600
SCAN_SIM_DIR := $(BUILD)/scan_sim
RESET_X_DIR := $(BUILD)/reset_x
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := $(foreach name,$(MACRO_NAMES),sim/$(name).sv)
BROKEN_CHAIN := 7
BROKEN_STAGE := 300

SIMULATION_VERSION = $(shell poppy --version)

.PHONY: scan-sim scan-sim-fails reset-x reset-x-fails

# Fail early on a missing input
define need_file
	@test -s $(1) || { echo "FAIL  $@: no $(1)"; exit 1; }
endef

# Write a file list for one run
# The platform ships regular-Vt models only. They are read where they lie, and the
# low and super-low Vt twins are generated next to the run.
define write_file_list
	@mkdir -p $(1)
	@python3 tests/scan/cell_models.py $(CELL_MODEL_DIR) $(1)/cell_models.v || { echo "FAIL  $@: cell models"; exit 1; }
	@{ ls $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v; echo $(1)/cell_models.v; \
	    for file in $(MACRO_MODELS) $(2) $(3); do echo $$file; done; } > $(1)/files.f
endef

# Run the simulator in four states from X, cell timing off
# The exit status goes to status beside the log, because the log is also shown.
define run_netlist_sim
rm -f $(1)/status $(1)/sim.log; \
{ timeout $(SIM_TIMEOUT) poppy sim -f $(1)/files.f --top $(2) --seed $(SIM_SEED) -nospecify \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) 2>&1; echo $$? > $(1)/status; } | tee $(1)/sim.log
endef

# Pass a run on exit 0 with the bench's PASS line and no failure
define sim_passed
[ "$$(cat $(1)/status 2>/dev/null)" = 0 ] && grep -qx '$(2)' $(1)/sim.log && ! grep -q '^FAIL\|^ERROR' $(1)/sim.log
endef

# Shift every chain
scan-sim:
	$(call need_file,$(NETLIST))
	$(call need_file,$(SCAN_REPORT))
	@mkdir -p $(SCAN_SIM_DIR)
	@echo "scan-sim: tracing the chains of $(NETLIST)"
	@python3 tests/scan/scan_chains.py $(NETLIST) $(SCAN_SIM_DIR)/chains.txt --report $(SCAN_REPORT) \
	    || { echo "FAIL  scan-sim: chain trace of $(NETLIST)"; exit 1; }
	$(call write_file_list,$(SCAN_SIM_DIR),$(NETLIST),tests/scan/scan_shift_tb.sv)
	@echo "scan-sim: shifting every chain ($(SIMULATION_VERSION))"
	@$(call run_netlist_sim,$(SCAN_SIM_DIR),scan_shift_tb,+chains=$(SCAN_SIM_DIR)/chains.txt)
	@if $(call sim_passed,$(SCAN_SIM_DIR),PASS  scan shift: 16 chains); then \
	    echo "PASS  scan-sim: 16 chains of $(NETLIST)"; \
	else \
	    echo "FAIL  scan-sim: exit $$(cat $(SCAN_SIM_DIR)/status 2>/dev/null), see $(SCAN_SIM_DIR)/sim.log"; exit 1; \
	fi

# Show the scan shift failing on a bypassed stage
# The expected lengths come from the intact netlist and its report, and only the
# broken chain may fail.
scan-sim-fails:
	$(call need_file,$(NETLIST))
	$(call need_file,$(SCAN_REPORT))
	@mkdir -p $(SCAN_SIM_DIR)/broken
	@echo "scan-sim-fails: tracing the chains of $(NETLIST)"
	@python3 tests/scan/scan_chains.py $(NETLIST) $(SCAN_SIM_DIR)/broken/chains.txt --report $(SCAN_REPORT) \
	    || { echo "FAIL  scan-sim-fails: chain trace of $(NETLIST)"; exit 1; }
	@python3 tests/scan/break_chain.py $(NETLIST) $(SCAN_SIM_DIR)/broken/netlist.v \
	    --chain $(BROKEN_CHAIN) --stage $(BROKEN_STAGE) || { echo "FAIL  scan-sim-fails: no broken netlist"; exit 1; }
	$(call write_file_list,$(SCAN_SIM_DIR)/broken,$(SCAN_SIM_DIR)/broken/netlist.v,tests/scan/scan_shift_tb.sv)
	@echo "scan-sim-fails: shifting every chain of the broken netlist"
	@$(call run_netlist_sim,$(SCAN_SIM_DIR)/broken,scan_shift_tb,+chains=$(SCAN_SIM_DIR)/broken/chains.txt)
	@log=$(SCAN_SIM_DIR)/broken/sim.log; \
	if [ "$$(cat $(SCAN_SIM_DIR)/broken/status 2>/dev/null)" = 1 ] \
	    && grep -q '^FAIL  chain $(BROKEN_CHAIN): .* [1-9][0-9]* errors' $$log \
	    && [ "$$(grep -c '^FAIL  chain' $$log)" = 1 ] && [ "$$(grep -c '^PASS  chain' $$log)" = 15 ] \
	    && grep -q 'FAIL  scan shift: 1 of 16 chains failed' $$log; then \
	    echo "PASS  scan-sim-fails: the bench rejects chain $(BROKEN_CHAIN) with stage $(BROKEN_STAGE) bypassed"; \
	else \
	    echo "FAIL  scan-sim-fails: the broken chain was not caught as expected, see $$log"; exit 1; \
	fi

# Reset from X, both netlists
reset-x:
	$(call need_file,$(DESIGN_NETLIST))
	$(call need_file,$(NETLIST))
	$(call write_file_list,$(RESET_X_DIR)/synth,$(DESIGN_NETLIST),tests/reset_x/reset_x_tb.sv)
	$(call write_file_list,$(RESET_X_DIR)/layout,$(NETLIST),tests/reset_x/reset_x_tb.sv)
	@echo "reset-x: synthesized netlist $(DESIGN_NETLIST) ($(SIMULATION_VERSION))"
	@$(call run_netlist_sim,$(RESET_X_DIR)/synth,reset_x_tb,)
	@echo "reset-x: layout netlist $(NETLIST)"
	@$(call run_netlist_sim,$(RESET_X_DIR)/layout,reset_x_tb,)
	@failed=0; \
	for run in synth layout; do \
	    if $(call sim_passed,$(RESET_X_DIR)/$$run,PASS  reset from X: 5 control outputs known after reset); then \
	        echo "PASS  reset-x $$run"; \
	    else \
	        echo "FAIL  reset-x $$run: exit $$(cat $(RESET_X_DIR)/$$run/status 2>/dev/null), see $(RESET_X_DIR)/$$run/sim.log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS  reset-x: both netlists"; else echo "FAIL  reset-x: $$failed of 2 netlists"; exit 1; fi

# Show the reset check failing with the core synchronizer cut from rst_n
# The core outputs must be named, and the ring outputs must still pass.
reset-x-fails:
	$(call need_file,$(NETLIST))
	@mkdir -p $(RESET_X_DIR)/cut
	@python3 tests/reset_x/cut_reset.py $(NETLIST) $(RESET_X_DIR)/cut/netlist.v \
	    || { echo "FAIL  reset-x-fails: no cut netlist"; exit 1; }
	$(call write_file_list,$(RESET_X_DIR)/cut,$(RESET_X_DIR)/cut/netlist.v,tests/reset_x/reset_x_tb.sv)
	@echo "reset-x-fails: resetting the cut netlist"
	@$(call run_netlist_sim,$(RESET_X_DIR)/cut,reset_x_tb,)
	@log=$(RESET_X_DIR)/cut/sim.log; \
	if [ "$$(cat $(RESET_X_DIR)/cut/status 2>/dev/null)" = 1 ] \
	    && grep -q '^FAIL  s_axis_tready: X or Z' $$log && grep -q '^FAIL  m_axis_tvalid: X or Z' $$log \
	    && grep -q '^PASS  ring_out_valid' $$log && grep -q '^PASS  ring_out_frame' $$log \
	    && grep -q 'FAIL  reset from X:' $$log; then \
	    echo "PASS  reset-x-fails: the bench rejects the core domain left without reset"; \
	else \
	    echo "FAIL  reset-x-fails: the cut reset was not caught as expected, see $$log"; exit 1; \
	fi
