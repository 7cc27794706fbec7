# Tool command lines

SYNTHESIS_VERSION = $(shell gatesyn --version)
LAYOUT_VERSION = $(shell laypnr -version)
EQUIVALENCE_VERSION = $(shell eqcheck --version)

# Synthesis
# SYNTH_EFFORT is empty for the released block and names the effort of a speed grade.
SYNTH_EFFORT ?=

# The constraints source the sign-off procedures for port delays, so its folder is readable.
define run_synthesis
	mkdir -p $(SYNTH_DIR)
	DESIGN_TOP=$(DESIGN_TOP) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	gatesyn tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log; \
	test $${PIPESTATUS[0]} -eq 0
endef

# Spare-cell mapping
# A cone of a metal-only change, written as assignments, is mapped onto the spare
# masters alone. No path is timed, so the mapping is built for area.
define run_spare_mapping
	gatesyn --top $(1) $$(for lib in $(2); do echo --lib $$lib; done) --threads 1 -o $(3) $(4) > $(basename $(3)).log 2>&1; \
	status=$$?; tail -n 3 $(basename $(3)).log; test $$status -eq 0
endef

# Layout: one flow script per stage
define run_layout
	mkdir -p $(LAYOUT_DIR)
	laypnr -threads $(THREADS) -no_splash -exit -log $(LAYOUT_DIR)/$(1).log flow/$(1).tcl > /dev/null
endef

# Equivalence
# The checker refuses paths through symbolic links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down. Scan outputs come off both
# sides and scan_en is held low, which leaves the functional logic to compare.
define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/reference $(EQUIV_DIR)/netlist
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/stages
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/reference/findings.txt \
	    -o $(EQUIV_DIR)/reference/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	python3 tools/drop_scan_out.py $(1) $(EQUIV_DIR)/netlist/netlist.v
	python3 tools/equivalence_job.py $(DESIGN_TOP) $(EQUIV_DIR) $(SLOW_LIBS) $(MACRO_LIBS)
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yml > run.log 2>&1; \
	status=$$?; tail -n 20 run.log; test $$status -eq 0
endef

# Layout scripts outside the stages, such as reports
define run_script
laypnr -threads $(THREADS) -no_splash -exit -log $(LAYOUT_DIR)/$(2).log $(1) > /dev/null
endef
