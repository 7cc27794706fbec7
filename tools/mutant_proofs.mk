# Mutant equivalence
# The mutant's netlist against the frozen RTL, with the job of the routed block.

.PHONY: mutant-equivalence

$(MUTANT_DIR)/%/synth/$(DESIGN_TOP).v: SYNTH_DIR = $(MUTANT_DIR)/$*/synth
$(MUTANT_DIR)/%/synth/$(DESIGN_TOP).v: RTL_FILES = $(addprefix $(MUTANT_DIR)/$*/src/,$(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL)))
$(MUTANT_DIR)/%/synth/$(DESIGN_TOP).v: $(MUTANT_DIR)/%/src/patched $(FUNC_SDC) tools/synth.tcl
	$(run_synthesis)

$(MUTANT_DIR)/%/equivalence/passed: EQUIV_DIR = $(MUTANT_DIR)/$*/equivalence
$(MUTANT_DIR)/%/equivalence/passed: SYNTH_DIR = $(MUTANT_DIR)/$*/synth
$(MUTANT_DIR)/%/equivalence/passed: $(MUTANT_DIR)/%/synth/$(DESIGN_TOP).v
	@echo "mutant-equivalence: $*, $(EQUIVALENCE_VERSION)"
	$(call run_equivalence,$<)
	touch $@

mutant-equivalence: $(foreach name,$(MUTANT_NAMES),$(MUTANT_DIR)/$(name)/equivalence/passed)

.SECONDARY: $(foreach name,$(MUTANT_NAMES),$(MUTANT_DIR)/$(name)/synth/$(DESIGN_TOP).v)
