# Hand-off views

VIEWS_DIR ?= $(BUILD)/views/frozen
VIEW_CHECK_DIR := $(VIEWS_DIR)/check
VIEW_THREADS ?= 4
VIEW_STAGE := $(LAYOUT_DIR)/final.odb
VIEW_SPEF := $(LAYOUT_DIR)/final.spef
VIEW_NETLIST := $(LAYOUT_DIR)/final.v
VIEW_GDS := $(LAYOUT_DIR)/final.gds
VIEW_INPUTS := $(VIEW_STAGE) $(VIEW_SPEF) $(VIEW_NETLIST) $(VIEW_GDS) $(FUNC_SDC) $(SHIFT_SDC)
VIEW_SDC := $(VIEWS_DIR)/model_func.sdc
ABSTRACT_LEF := $(VIEWS_DIR)/$(DESIGN_TOP).lef
BLOCK_SIZE := 209.952 131.220

include tools/views.mk

.PHONY: views level-views compare-abstracts compare-abstracts-fails

# Fail on a missing view
define need_view
	@test -s $(1) || { echo "FAIL  views: $(1) was not written"; tail -n 20 $(2); exit 1; }
endef

# Write one corner's timing model
define view_model
	@echo "views: timing model at $(1)"
	@VIEWS_DIR=$(VIEWS_DIR) VIEW_STAGE=$(VIEW_STAGE) VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(VIEW_SDC) \
	VIEW_STEP=model VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_ABSTRACT=$(3) \
	$(call run_views,model_$(1))
	$(call need_view,$(VIEWS_DIR)/$(DESIGN_TOP)_$(1).lib,$(VIEWS_DIR)/model_$(1).log)
endef

# Write one mode's constraints
define view_constraints
	@echo "views: $(notdir $(1)) with its port reference resolved"
	@VIEWS_DIR=$(VIEWS_DIR) VIEW_STAGE=$(VIEW_STAGE) VIEW_SPEF=$(VIEW_SPEF) \
	VIEW_STEP=constraints VIEW_SOURCE_SDC=$(1) VIEW_WRITTEN_SDC=$(VIEWS_DIR)/$(notdir $(1)) \
	$(call run_views,constraints_$(basename $(notdir $(1))))
	$(call need_view,$(VIEWS_DIR)/$(notdir $(1)),$(VIEWS_DIR)/constraints_$(basename $(notdir $(1))).log)
endef

# Run one step of the view checks
define check_view
	@VIEWS_DIR=$(VIEWS_DIR) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_ABSTRACT=$(ABSTRACT_LEF) \
	VIEW_BLOCK_SIZE='$(BLOCK_SIZE)' CHECK_STEP=$(1) $(2) \
	openroad -threads $(VIEW_THREADS) -no_splash -exit -log $(VIEW_CHECK_DIR)/$(1)$(3).log flow/check_views.tcl \
	    | grep -E '^(PASS|FAIL|views)'; \
	status=$${PIPESTATUS[0]}; grep -q '^views check $(1): passed$$' $(VIEW_CHECK_DIR)/$(1)$(3).log && test $$status -eq 0
endef

# Views of the frozen block and of the ECO
# Each level's views are written by a make of their own, from that level's layout.
views:
	$(MAKE) --no-print-directory level-views VIEWS_DIR=$(BUILD)/views/frozen
	$(MAKE) --no-print-directory level-views VIEWS_DIR=$(BUILD)/views/eco LAYOUT_DIR=$(ECO_LAYOUT_DIR)
	$(MAKE) --no-print-directory compare-abstracts

# The layout is not rebuilt here. Its files must be in place from make gds routed-netlist,
# and for the ECO from make eco-gds and its netlist.
level-views:
	@echo "views: reading the routed layout from $(LAYOUT_DIR)"
	@for file in $(VIEW_INPUTS); do \
	    test -s $$file || { echo "FAIL  views: no $$file; run make gds routed-netlist first"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(VIEW_CHECK_DIR)

	@echo "views: functional constraints without driving cells for the timing models"
	grep -v -E '^\s*set_driving_cell' $(FUNC_SDC) > $(VIEW_SDC)
	@! grep -q set_driving_cell $(VIEW_SDC) || { echo "FAIL  views: a driving cell is left in $(VIEW_SDC)"; exit 1; }

	$(call view_model,SS,$(SLOW_LIBS),$(ABSTRACT_LEF))
	$(call need_view,$(ABSTRACT_LEF),$(VIEWS_DIR)/model_SS.log)
	$(call view_model,TT,$(TYPICAL_LIBS),)
	$(call view_model,FF,$(FAST_LIBS),)

	$(call view_constraints,$(FUNC_SDC))
	$(call view_constraints,$(SHIFT_SDC))

	@echo "views: copying the netlist, parasitics and layout"
	cp $(VIEW_NETLIST) $(VIEWS_DIR)/$(DESIGN_TOP).v
	cp $(VIEW_SPEF) $(VIEWS_DIR)/$(DESIGN_TOP).spef
	cp $(VIEW_GDS) $(VIEWS_DIR)/$(DESIGN_TOP).gds

	@echo "views: checking the abstract"
	$(call check_view,abstract)
	@echo "views: checking the timing models"
	$(call check_view,model,CHECK_CORNER=SS,_SS)
	$(call check_view,model,CHECK_CORNER=TT,_TT)
	$(call check_view,model,CHECK_CORNER=FF,_FF)
	$(call check_view,compare)
	@echo "views: checking the constraints"
	$(call check_view,constraints,CHECK_SDC=$(VIEWS_DIR)/func.sdc,_func)
	$(call check_view,constraints,CHECK_SDC=$(VIEWS_DIR)/shift.sdc,_shift)

	@ls -l $(VIEWS_DIR) | grep -v '\.log$$'
	@echo "views: written to $(VIEWS_DIR) and checked"

# Compare the ECO's abstract with the frozen block's
# The outline, the pins and the obstructions must be the same.
ABSTRACTS := $(BUILD)/views/frozen/$(DESIGN_TOP).lef $(BUILD)/views/eco/$(DESIGN_TOP).lef

compare-abstracts:
	python3 scripts/compare_abstracts.py $(ABSTRACTS)

# Show the comparison failing on an abstract with one pin moved
compare-abstracts-fails:
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text, count = re.subn(r"(PIN clk\b.*?RECT\s+)([0-9.]+)", lambda match: match.group(1) + "%.3f" % (float(match.group(2)) + 0.144), text, count=1, flags=re.S); \
	    assert count == 1, "no pin clk in the abstract"; open(sys.argv[2], "w").write(text)' \
	    $(word 2,$(ABSTRACTS)) $(BUILD)/views/moved_pin.lef
	python3 scripts/compare_abstracts.py $(word 1,$(ABSTRACTS)) $(BUILD)/views/moved_pin.lef > $(BUILD)/views/moved_pin.rpt; \
	status=$$?; cat $(BUILD)/views/moved_pin.rpt; test $$status -eq 1
	grep -q '^FAIL  pin clk' $(BUILD)/views/moved_pin.rpt
	@echo "the abstract comparison rejects an abstract with the clock pin moved"
