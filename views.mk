# Hand-off views

VIEWS_ROOT ?= $(BUILD)/views
VIEWS_DIR ?= $(VIEWS_ROOT)/frozen
VIEW_CHECK_DIR := $(VIEWS_DIR)/check
VIEW_THREADS ?= 4
VIEW_STAGE := $(LAYOUT_DIR)/final.odb
VIEW_SPEF := $(LAYOUT_DIR)/final.spef
VIEW_NETLIST := $(LAYOUT_DIR)/final.v
VIEW_GDS := $(LAYOUT_DIR)/final.gds
VIEW_INPUTS := $(VIEW_STAGE) $(VIEW_SPEF) $(VIEW_NETLIST) $(VIEW_GDS) $(FUNC_SDC) $(SHIFT_SDC)
ABSTRACT_LEF := $(VIEWS_DIR)/$(DESIGN_TOP).lef
BLOCK_SIZE := 209.952 131.220
# Keep BLOCK_SIZE out of the recipes' environment. Given on the command line, as for the
# derivative, it would be exported, and ls and du take it as their size unit.
unexport BLOCK_SIZE
KLAYOUT_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyp

include tools/views.mk

.PHONY: views level-views wide-views compare-abstracts compare-abstracts-fails views-inside-fails compare-models compare-models-fails
.PHONY: compare-models-cases model-moves model-moves-fails

# Fail on a missing view
define need_view
	@test -s $(1) || { echo "FAIL  views: $(1) was not written"; tail -n 20 $(2); exit 1; }
endef

# Write one mode's constraints for the timing models
# The driving cells are dropped, as the models must not count a driver into their arcs.
define model_constraints
	@echo "views: $(1) constraints without driving cells for the timing models"
	grep -v -E '^\s*set_driving_cell' $(2) > $(VIEWS_DIR)/model_$(1).sdc
	@! grep -q set_driving_cell $(VIEWS_DIR)/model_$(1).sdc || { echo "FAIL  views: a driving cell is left in model_$(1).sdc"; exit 1; }
endef

# Write one mode's timing model at one corner
define view_model
	@echo "views: $(1) timing model at $(2)"
	@VIEWS_DIR=$(VIEWS_DIR) VIEW_STAGE=$(VIEW_STAGE) VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(VIEWS_DIR)/model_$(1).sdc \
	VIEW_STEP=model VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(3)" VIEW_ABSTRACT=$(4) \
	$(call run_views,model_$(1)_$(2))
	$(call need_view,$(VIEWS_DIR)/$(DESIGN_TOP)_$(1)_$(2).lib,$(VIEWS_DIR)/model_$(1)_$(2).log)
endef

# Write the functional model at one corner with every clock gate's SE pin held at 1, into
# the check folder: compare-models reads it, and it is not a view
define gated_model
	@echo "views: functional timing model at $(1) with the clock gates' SE pins at 1, for compare-models"
	@VIEWS_DIR=$(VIEW_CHECK_DIR) VIEW_STAGE=$(VIEW_STAGE) VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(VIEWS_DIR)/model_func.sdc \
	VIEW_STEP=model VIEW_MODE=gated VIEW_GATE_SE_HIGH=1 VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_ABSTRACT= \
	$(call run_views,model_gated_$(1))
	$(call need_view,$(VIEW_CHECK_DIR)/$(DESIGN_TOP)_gated_$(1).lib,$(VIEWS_DIR)/model_gated_$(1).log)
endef

# Report the outputs whose nets feed logic inside the block, and how their load slows it
define port_load
	@echo "views: outputs whose nets feed logic inside the block, at SS"
	@VIEWS_DIR=$(VIEWS_DIR) VIEW_STAGE=$(VIEW_STAGE) VIEW_SPEF=$(VIEW_SPEF) VIEW_SDC=$(VIEWS_DIR)/model_func.sdc \
	VIEW_STEP=port_load VIEW_MODEL=$(VIEWS_DIR)/$(DESIGN_TOP)_func_SS.lib VIEW_REPORT=$(VIEW_CHECK_DIR)/port_load.rpt \
	$(call run_views,port_load)
	@tail -n 1 $(VIEW_CHECK_DIR)/port_load.rpt | grep -qx done \
	    || { echo "FAIL  views: the output load report is not complete"; tail -n 20 $(VIEWS_DIR)/port_load.log; exit 1; }
	@grep -v '^done$$' $(VIEW_CHECK_DIR)/port_load.rpt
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

# Views of the frozen block, the ECO, the metal-only change, the 1.2 GHz grade and the
# derivative at slice width 4
# Each level's views are written by a make of their own, from that level's layout. The
# grade's constraints take its 833 ps period.
views:
	$(MAKE) --no-print-directory level-views VIEWS_DIR=$(VIEWS_ROOT)/frozen
	$(MAKE) --no-print-directory level-views VIEWS_DIR=$(VIEWS_ROOT)/eco LAYOUT_DIR=$(ECO_LAYOUT_DIR)
	$(MAKE) --no-print-directory level-views VIEWS_DIR=$(VIEWS_ROOT)/metal LAYOUT_DIR=$(METAL_LAYOUT_DIR)
	$(MAKE) --no-print-directory level-views VIEWS_DIR=$(VIEWS_ROOT)/fast LAYOUT_DIR=$(FAST_DIR)/layout \
	    CORE_PERIOD_PS=$(FAST_PERIOD_PS) GRADE_SETTINGS=$(FAST_SETTINGS)
	$(MAKE) --no-print-directory wide-views
	$(MAKE) --no-print-directory compare-abstracts
	@# Both comparisons run, and either failing fails the views
	@failed=; $(MAKE) --no-print-directory compare-models || failed="$$failed compare-models"; \
	$(MAKE) --no-print-directory model-moves || failed="$$failed model-moves"; \
	test -z "$$failed" || { echo "FAIL  views: failed:$$failed"; exit 1; }

# The layout is not rebuilt here. Its files must be in place from make gds routed-netlist,
# and for the ECO from make eco-gds and its netlist.
level-views:
	@echo "views: reading the routed layout from $(LAYOUT_DIR)"
	@for file in $(VIEW_INPUTS); do \
	    test -s $$file || { echo "FAIL  views: no $$file; run make gds routed-netlist first"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(VIEW_CHECK_DIR)

	$(call model_constraints,func,$(FUNC_SDC))
	$(call model_constraints,shift,$(SHIFT_SDC))

	$(call view_model,func,SS,$(SLOW_LIBS),$(ABSTRACT_LEF))
	$(call need_view,$(ABSTRACT_LEF),$(VIEWS_DIR)/model_func_SS.log)
	$(call view_model,func,TT,$(TYPICAL_LIBS),)
	$(call view_model,func,FF,$(FAST_LIBS),)
	$(call view_model,shift,SS,$(SLOW_LIBS),)
	$(call view_model,shift,TT,$(TYPICAL_LIBS),)
	$(call view_model,shift,FF,$(FAST_LIBS),)
	$(call gated_model,SS,$(SLOW_LIBS))
	$(call gated_model,TT,$(TYPICAL_LIBS))
	$(call gated_model,FF,$(FAST_LIBS))
	$(call port_load)

	$(call view_constraints,$(FUNC_SDC))
	$(call view_constraints,$(SHIFT_SDC))

	@echo "views: copying the netlist, parasitics and layout"
	cp $(VIEW_NETLIST) $(VIEWS_DIR)/$(DESIGN_TOP).v
	cp $(VIEW_SPEF) $(VIEWS_DIR)/$(DESIGN_TOP).spef
	cp $(VIEW_GDS) $(VIEWS_DIR)/$(DESIGN_TOP).gds

	@echo "views: checking the abstract"
	$(call check_view,abstract)
	@echo "views: checking the functional timing models"
	$(call check_view,model,CHECK_MODE=func CHECK_CORNER=SS,_func_SS)
	$(call check_view,model,CHECK_MODE=func CHECK_CORNER=TT,_func_TT)
	$(call check_view,model,CHECK_MODE=func CHECK_CORNER=FF,_func_FF)
	$(call check_view,compare,CHECK_MODE=func,_func)
	@echo "views: checking the scan shift timing models"
	$(call check_view,model,CHECK_MODE=shift CHECK_CORNER=SS,_shift_SS)
	$(call check_view,model,CHECK_MODE=shift CHECK_CORNER=TT,_shift_TT)
	$(call check_view,model,CHECK_MODE=shift CHECK_CORNER=FF,_shift_FF)
	$(call check_view,compare,CHECK_MODE=shift,_shift)
	@echo "views: checking the constraints"
	$(call check_view,constraints,CHECK_SDC=$(VIEWS_DIR)/func.sdc,_func)
	$(call check_view,constraints,CHECK_SDC=$(VIEWS_DIR)/shift.sdc,_shift)
	@echo "views: checking that the layout and the abstract stay inside the die"
	$(PYTHON_EXE) scripts/check_inside_die.py --size $(BLOCK_SIZE) --top $(DESIGN_TOP) \
	    --gds $(VIEWS_DIR)/$(DESIGN_TOP).gds --lef $(ABSTRACT_LEF) --layer-names $(KLAYOUT_LAYERS) \
	    > $(VIEW_CHECK_DIR)/inside_die.rpt; \
	status=$$?; grep -v '^pass' $(VIEW_CHECK_DIR)/inside_die.rpt; test $$status -eq 0

	@ls -l $(VIEWS_DIR) | grep -v '\.log$$'
	@echo "views: written to $(VIEWS_DIR) and checked"

# Views of the derivative
# The derivative has an outline of its own, so its abstract and die checks take the
# size from its settings' frozen_outline rather than BLOCK_SIZE.
WIDE_VIEWS_DIR = $(VIEWS_ROOT)/wide
WIDE_BLOCK_SIZE = $(shell sed -n 's/^set frozen_outline {\([0-9. ]*\)}$$/\1/p' $(WIDE_SETTINGS))

wide-views:
	@test "$(words $(WIDE_BLOCK_SIZE))" -eq 2 \
	    || { echo "FAIL  views: $(WIDE_SETTINGS) has no frozen_outline of a width and a height"; exit 1; }
	@echo "views: derivative at $(WIDE_BLOCK_SIZE) um from $(WIDE_SETTINGS)"
	$(MAKE) --no-print-directory level-views VIEWS_DIR=$(WIDE_VIEWS_DIR) LAYOUT_DIR=$(WIDE_DIR)/layout \
	    BLOCK_SIZE='$(WIDE_BLOCK_SIZE)' GRADE_SETTINGS=$(WIDE_SETTINGS)

# Compare the other versions' abstracts with the frozen block's
# The outline, the pins and the obstructions must be the same. The derivative is left
# out, as its outline and pin places are its own. make compare-release checks its pins.
ABSTRACTS := $(VIEWS_ROOT)/frozen/$(DESIGN_TOP).lef $(VIEWS_ROOT)/eco/$(DESIGN_TOP).lef

compare-abstracts:
	python3 scripts/compare_abstracts.py $(ABSTRACTS)
	python3 scripts/compare_abstracts.py $(word 1,$(ABSTRACTS)) $(VIEWS_ROOT)/metal/$(DESIGN_TOP).lef
	python3 scripts/compare_abstracts.py $(word 1,$(ABSTRACTS)) $(VIEWS_ROOT)/fast/$(DESIGN_TOP).lef

# Show the comparison failing on an abstract with one pin moved
compare-abstracts-fails:
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text, count = re.subn(r"(PIN clk\b.*?RECT\s+)([0-9.]+)", lambda match: match.group(1) + "%.3f" % (float(match.group(2)) + 0.144), text, count=1, flags=re.S); \
	    assert count == 1, "no pin clk in the abstract"; open(sys.argv[2], "w").write(text)' \
	    $(word 2,$(ABSTRACTS)) $(VIEWS_ROOT)/moved_pin.lef
	python3 scripts/compare_abstracts.py $(word 1,$(ABSTRACTS)) $(VIEWS_ROOT)/moved_pin.lef > $(VIEWS_ROOT)/moved_pin.rpt; \
	status=$$?; cat $(VIEWS_ROOT)/moved_pin.rpt; test $$status -eq 1
	grep -q '^FAIL  pin clk' $(VIEWS_ROOT)/moved_pin.rpt
	@echo "the abstract comparison rejects an abstract with the clock pin moved"

# Show the die check failing on views with one shape moved out
# The northernmost M7 shape in the layout's top cell is moved to 1 um north of the die,
# and the clock pin of the abstract to 1 um south of it.
MOVED_GDS := $(VIEWS_ROOT)/moved_out.gds
MOVED_LEF := $(VIEWS_ROOT)/moved_out.lef

views-inside-fails:
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	    shapes = list(top.shapes(layout.layer(70, 0)).each()); assert shapes, "no M7 shape in the top cell"; \
	    shape = max(shapes, key=lambda shape: shape.bbox().top); \
	    shape.transform(db.Trans(0, round((float(sys.argv[3]) + 1.0) / layout.dbu) - shape.bbox().bottom)); \
	    print("moved M7 shape to", shape.dbbox()); layout.write(sys.argv[2])' \
	    $(VIEWS_ROOT)/frozen/$(DESIGN_TOP).gds $(MOVED_GDS) $(word 2,$(BLOCK_SIZE))
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    move = lambda match: "%s%s %.3f %s %.3f" % (match.group(1), match.group(2), float(match.group(3)) - float(match.group(5)) - 1.0, match.group(4), -1.0); \
	    text, count = re.subn(r"(PIN clk\b.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", move, text, count=1, flags=re.S); \
	    assert count == 1, "no pin clk in the abstract"; open(sys.argv[2], "w").write(text)' \
	    $(VIEWS_ROOT)/frozen/$(DESIGN_TOP).lef $(MOVED_LEF)
	$(PYTHON_EXE) scripts/check_inside_die.py --size $(BLOCK_SIZE) --top $(DESIGN_TOP) \
	    --gds $(MOVED_GDS) --lef $(MOVED_LEF) --layer-names $(KLAYOUT_LAYERS) > $(VIEWS_ROOT)/moved_out.rpt; \
	status=$$?; grep -v '^pass' $(VIEWS_ROOT)/moved_out.rpt; test $$status -eq 1
	grep -q '^FAIL  M7 drawing (70/0): 1 of ' $(VIEWS_ROOT)/moved_out.rpt
	grep -q -E '^FAIL  M[0-9] \(.*pins\).*reaching 1[0-9]{3} nm south' $(VIEWS_ROOT)/moved_out.rpt
	@echo "the die check rejects a layout and an abstract with one shape moved out"

# Compare the functional and shift models of every version and corner
# Both sets must hold the same tables to within 1 ps, with two exceptions.
# - The model writer caps a clock's minimum_period at the mode's own period where a path
#   through an output port's net needs more at the port's max_capacitance, so a capped
#   value only has to be reached by the other mode's, within the same 1 ps. Each mode's
#   period is read from its written constraints.
# - The kit's clock gates have a second CLK to GCLK fall arc, under !ENA & !SE, that only
#   the functional mode keeps. A clock tree fall table may differ in the direction that
#   arc moves it, where the functional model written with every clock gate's SE pin at 1
#   (the check folder's gated model) agrees with the shift model to within 1 ps.
# The insertion delay that ideal clocks would take back out of the arcs is printed beside
# them.
MODEL_VERSIONS := frozen eco metal fast wide

compare-models:
	@failed=0; \
	for version in $(MODEL_VERSIONS); do for corner in SS TT FF; do \
	    echo "compare-models: $$version $$corner"; \
	    python3 scripts/compare_models.py --func $(VIEWS_ROOT)/$$version/$(DESIGN_TOP)_func_$$corner.lib \
	        --shift $(VIEWS_ROOT)/$$version/$(DESIGN_TOP)_shift_$$corner.lib \
	        --gated $(VIEWS_ROOT)/$$version/check/$(DESIGN_TOP)_gated_$$corner.lib \
	        --func-sdc $(VIEWS_ROOT)/$$version/func.sdc --shift-sdc $(VIEWS_ROOT)/$$version/shift.sdc \
	        || failed=$$((failed + 1)); \
	done; done; \
	echo "compare-models: $$failed comparisons failed"; test $$failed -eq 0

# Show the comparison failing on a shift model with one table value 5 ps off, and on the
# planted cases of compare-models-cases
MODEL_CASES := tests/cases/compare_models
MODEL_CASE_DIR := $(VIEWS_ROOT)/model_cases

compare-models-fails:
	@mkdir -p $(MODEL_CASE_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text, count = re.subn(r"(values\s*\(\s*\"\s*)([-0-9.]+)", lambda match: match.group(1) + "%.4f" % (float(match.group(2)) + 5), text, count=1); \
	    assert count == 1, "no table in the model"; open(sys.argv[2], "w").write(text)' \
	    $(VIEWS_ROOT)/frozen/$(DESIGN_TOP)_shift_SS.lib $(MODEL_CASE_DIR)/shifted_model.lib
	python3 scripts/compare_models.py --func $(VIEWS_ROOT)/frozen/$(DESIGN_TOP)_func_SS.lib \
	    --shift $(MODEL_CASE_DIR)/shifted_model.lib \
	    --gated $(VIEWS_ROOT)/frozen/check/$(DESIGN_TOP)_gated_SS.lib \
	    --func-sdc $(VIEWS_ROOT)/frozen/func.sdc --shift-sdc $(VIEWS_ROOT)/frozen/shift.sdc \
	    > $(MODEL_CASE_DIR)/shifted_model.rpt; \
	status=$$?; grep -v '^note' $(MODEL_CASE_DIR)/shifted_model.rpt; test $$status -eq 1
	grep -Eq '^FAIL  functional and shift models agree to 5\.00 ps' $(MODEL_CASE_DIR)/shifted_model.rpt
	@echo "the model comparison rejects a shift model with one value 5 ps off"
	$(MAKE) --no-print-directory compare-models-cases

# Run the comparison on the planted models of tests/cases/compare_models, which need no
# build: the minimum_period caps, and the clock tree cases that clock_tree/cases.py
# writes, of which gate_arc alone must pass
compare-models-cases:
	@mkdir -p $(MODEL_CASE_DIR)
	@for case in undercut both_capped; do \
	    python3 scripts/compare_models.py --func $(MODEL_CASES)/$$case/func.lib --shift $(MODEL_CASES)/$$case/shift.lib \
	        --func-sdc $(MODEL_CASES)/$$case/func.sdc --shift-sdc $(MODEL_CASES)/$$case/shift.sdc \
	        > $(MODEL_CASE_DIR)/$$case.rpt; \
	    status=$$?; echo "compare-models-cases: $$case"; grep -v '^note' $(MODEL_CASE_DIR)/$$case.rpt; \
	    test $$status -eq 1 || { echo "FAIL  compare-models-cases: $$case was not rejected"; exit 1; }; \
	done
	grep -Eq '^FAIL  clk minimum_period rise_constraint: the functional model is capped at its 833 ps period .*2\.50 ps below it' \
	    $(MODEL_CASE_DIR)/undercut.rpt
	grep -Eq '^FAIL  clk minimum_period rise_constraint: both models are capped at their own periods' \
	    $(MODEL_CASE_DIR)/both_capped.rpt
	@echo "the model comparison rejects a capped minimum_period that the other model undercuts, and two caps"
	python3 $(MODEL_CASES)/clock_tree/cases.py $(MODEL_CASE_DIR)/clock_tree > $(MODEL_CASE_DIR)/clock_tree.list
	@for entry in $$(cat $(MODEL_CASE_DIR)/clock_tree.list); do \
	    case=$${entry%:*}; expected=$${entry#*:}; folder=$(MODEL_CASE_DIR)/clock_tree/$$case; \
	    python3 scripts/compare_models.py --func $$folder/func.lib --shift $$folder/shift.lib --gated $$folder/gated.lib \
	        --func-sdc $$folder/func.sdc --shift-sdc $$folder/shift.sdc > $$folder.rpt; \
	    status=$$?; echo "compare-models-cases: clock_tree/$$case, expected to $$expected"; grep -v '^note' $$folder.rpt; \
	    if [ $$expected = pass ]; then want=0; else want=1; fi; \
	    test $$status -eq $$want || { echo "FAIL  compare-models-cases: clock_tree/$$case exited $$status"; exit 1; }; \
	done
	test "$$(cat $(MODEL_CASE_DIR)/clock_tree.list)" = "gate_arc:pass rise_table:fail not_gates:fail later:fail other_table:fail"
	grep -Eq '^PASS  clk min_clock_tree_path cell_fall differs by up to 1\.28 ps' $(MODEL_CASE_DIR)/clock_tree/gate_arc.rpt
	grep -Eq '^FAIL  functional and shift models agree to 1\.28 ps .*min_clock_tree_path/positive_unate/cell_rise$$' \
	    $(MODEL_CASE_DIR)/clock_tree/rise_table.rpt
	grep -Eq '^FAIL  clk min_clock_tree_path cell_fall: with the clock gates. SE pins at 1 the functional model still differs' \
	    $(MODEL_CASE_DIR)/clock_tree/not_gates.rpt
	grep -Eq '^FAIL  clk min_clock_tree_path cell_fall: the functional model is later' $(MODEL_CASE_DIR)/clock_tree/later.rpt
	grep -Eq '^FAIL  functional and shift models agree to 1\.50 ps .*in every other table, at m_axis_tlast/clk/rising_edge//cell_rise$$' \
	    $(MODEL_CASE_DIR)/clock_tree/other_table.rpt
	@echo "the model comparison sets apart a clock tree fall table only where the clock gates' SE pins at 1 remove the difference, and rejects a difference of more than 1 ps in any other table"

# Report how far each port's arcs moved from one version to the next
# Frozen block to late change, late change to metal-only change, and metal-only change
# to the 1.2 GHz grade, for each mode and corner. The moves are reported, not judged; an unreadable model fails.
# The derivative is the metal-only change's RTL at slice width 4, laid out again as the
# grade is. It keeps the port names and budgets, so its moves from the metal-only change
# are reported too.
MODEL_MOVES_DIR := $(VIEWS_ROOT)/model_moves
MODEL_STEPS := frozen:eco eco:metal metal:fast metal:wide

model-moves:
	@mkdir -p $(MODEL_MOVES_DIR)
	@failed=0; \
	for step in $(MODEL_STEPS); do old=$${step%%:*}; new=$${step##*:}; \
	for mode in func shift; do for corner in SS TT FF; do \
	    report=$(MODEL_MOVES_DIR)/$${old}_$${new}_$${mode}_$${corner}.rpt; \
	    python3 scripts/model_moves.py --old $(VIEWS_ROOT)/$$old/$(DESIGN_TOP)_$${mode}_$$corner.lib \
	        --new $(VIEWS_ROOT)/$$new/$(DESIGN_TOP)_$${mode}_$$corner.lib > $$report || failed=$$((failed + 1)); \
	    echo "model-moves: $$old to $$new, $$mode $$corner: $$(head -n 1 $$report)"; \
	    grep '^moved' $$report; \
	done; done; done; \
	echo "model-moves: $$failed reports failed"; test $$failed -eq 0

# Show the report failing on a model without tables
model-moves-fails:
	@mkdir -p $(MODEL_MOVES_DIR)
	printf 'library (empty) {\n}\n' > $(MODEL_MOVES_DIR)/empty.lib
	python3 scripts/model_moves.py --old $(VIEWS_ROOT)/frozen/$(DESIGN_TOP)_func_SS.lib \
	    --new $(MODEL_MOVES_DIR)/empty.lib > $(MODEL_MOVES_DIR)/empty.rpt; \
	status=$$?; cat $(MODEL_MOVES_DIR)/empty.rpt; test $$status -eq 1
	grep -q '^FAIL  model moves: .*no timing table' $(MODEL_MOVES_DIR)/empty.rpt
	@echo "the model moves report fails on a model without tables"
