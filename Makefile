# Pisolite-NPU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_TOP := pisolite_npu
THREADS ?= 8
BUILD := build

# Sources
# Packages come first, since the other files import them.
RTL_DIR ?= rtl
RTL_ALL = $(sort $(shell find $(RTL_DIR) -name '*.sv' 2>/dev/null))
RTL_FILES ?= $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_DIR := /opt/signoff

# Platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS := LVT RVT SLVT
LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
# Take the release that matches the other corners where the platform holds two.
corner_libs = $(foreach vt,$(VT_FLAVORS),$(foreach group,$(LIB_GROUPS),$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)
MACRO_NAMES := fakeram_256x64 fakeram_256x128 fakeregfile_128x64
MACRO_LIBS := $(foreach name,$(MACRO_NAMES),$(LIB_DIR)/$(name).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
# DFFHQx4 and DFFLQx4 have no scan twin; the small and fractional drives crowd the pins.
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# Build folders
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
EQUIV_DIR := $(BUILD)/equivalence
STAMP_DIR := $(BUILD)/stamps
PICTURE ?= runs/images/$(DESIGN_TOP)_placed.png

export DESIGN_TOP THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS TYPICAL_LIBS MACRO_LIBS
export DONT_USE_CELLS FUNC_SDC SHIFT_SDC LAYOUT_DIR
export DESIGN_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

include tools/tools.mk
include tools/sim.mk

.PHONY: synth floorplan place ci-flow picture check-floorplan check-floorplan-fails check-utilization-fails clean-layout FORCE
# Routed checks
.PHONY: check-floorplan-final check-slvt-fails
.PHONY: cts route gds clock-report clock-report-fails routed-picture signoff signoff-frozen signoff-eco reset-bound reset-bound-fails hold-report
.PHONY: ci model-test unit-test bench signoff-function signoff-early routed-netlist equivalence-routed own-checks eco-function

# Stamp the content of a stage's inputs
# The stamp file changes only when that content does, so a fresh checkout redoes nothing.
# Each run writes a file of its own first, so that two makes that stamp the same stage at
# once, as CI's two groups do, never share one.
define content_stamp
	@mkdir -p $(STAMP_DIR)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(strip $(2))'; } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$(@F): inputs changed"; fi
endef

# A speed grade's make names its own settings and make file, so that they are inputs of
# every stage; the released block names none.
GRADE_INPUTS ?=
LAYOUT_SETUP := flow/setup.tcl flow/settings.tcl tools/tools.mk $(GRADE_INPUTS)
LAYOUT_SHARED := flow/stage_reports.tcl scripts/clock_arrival.tcl tools/layout_hooks.tcl

# Synthesis
synth: $(DESIGN_NETLIST)

$(STAMP_DIR)/synth.sum: FORCE
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(GRADE_INPUTS),$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS))

$(DESIGN_NETLIST): $(STAMP_DIR)/synth.sum
	$(run_synthesis)
	python3 scripts/cell_count.py $@ $(SLOW_LIBS) | tee $(SYNTH_DIR)/cell_count.rpt

# Layout stages
# Each stage starts from the database of the one before and writes its own.
$(STAMP_DIR)/1_floorplan.sum: $(DESIGN_NETLIST) FORCE
	$(call content_stamp,$(DESIGN_NETLIST) $(FUNC_SDC) $(LAYOUT_SETUP) flow/floorplan.tcl)

$(STAMP_DIR)/2_power_grid.sum: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_SETUP) flow/power_grid.tcl)

$(STAMP_DIR)/3_scan_swap.sum: $(LAYOUT_DIR)/2_power_grid.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/2_power_grid.odb $(LAYOUT_SETUP) flow/scan_swap.tcl)

$(STAMP_DIR)/4_global_place.sum: $(LAYOUT_DIR)/3_scan_swap.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/3_scan_swap.odb $(FUNC_SDC) $(LAYOUT_SETUP) flow/global_place.tcl)

$(STAMP_DIR)/5_scan_stitch.sum: $(LAYOUT_DIR)/4_global_place.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/4_global_place.odb $(FUNC_SDC) $(LAYOUT_SETUP) tools/layout_hooks.tcl flow/scan_stitch.tcl flow/spare_cells.tcl)

$(STAMP_DIR)/6_detail_place.sum: $(LAYOUT_DIR)/5_scan_stitch.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/5_scan_stitch.odb $(FUNC_SDC) $(LAYOUT_SETUP) flow/detail_place.tcl)

$(STAMP_DIR)/7_clock_tree.sum: $(LAYOUT_DIR)/6_detail_place.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/6_detail_place.odb $(FUNC_SDC) $(LAYOUT_SETUP) $(LAYOUT_SHARED) flow/clock_tree.tcl flow/scan_restitch.tcl)

$(STAMP_DIR)/8_global_route.sum: $(LAYOUT_DIR)/7_clock_tree.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/7_clock_tree.odb $(FUNC_SDC) $(LAYOUT_SETUP) $(LAYOUT_SHARED) flow/global_route.tcl \
	    flow/global_reroute.tcl scripts/route_overflow.py)

$(STAMP_DIR)/9_detail_route.sum: $(LAYOUT_DIR)/8_global_route.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/8_global_route.odb $(FUNC_SDC) $(LAYOUT_SETUP) $(LAYOUT_SHARED) flow/macro_pins.tcl flow/detail_route.tcl)

$(STAMP_DIR)/10_finish.sum: $(LAYOUT_DIR)/9_detail_route.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/9_detail_route.odb $(FUNC_SDC) $(LAYOUT_SETUP) $(LAYOUT_SHARED) flow/finish.tcl)

$(LAYOUT_DIR)/%.odb: $(STAMP_DIR)/%.sum
	$(call run_layout,$(subst $(firstword $(subst _, ,$*))_,,$*))

# The global route stage, and every net routed again where its update overflows
# The update reroutes only the nets that the repairs touched. Where its congestion table
# still shows overflow, flow/global_reroute.tcl routes every net once more and writes the
# stage's database again; the overflow check then judges that route's table.
$(LAYOUT_DIR)/8_global_route.odb: $(STAMP_DIR)/8_global_route.sum
	rm -f $(LAYOUT_DIR)/global_reroute.log
	$(call run_layout,global_route)
	python3 scripts/route_overflow.py --log $(LAYOUT_DIR)/global_route.log || $(call run_script,flow/global_reroute.tcl,global_reroute)

# The finish stage writes the final database, DEF and SPEF beside its own.
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/10_finish.odb
	test -s $@ && touch $@

floorplan: $(LAYOUT_DIR)/3_scan_swap.odb

place: $(LAYOUT_DIR)/6_detail_place.odb

cts: $(LAYOUT_DIR)/7_clock_tree.odb

route: $(LAYOUT_DIR)/10_finish.odb

# Stream out
# The macros have no layout in the kit, so their cells stay empty.
PYTHON_EXE ?= python3
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

define merge_gds
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | tee $(dir $@)gds.log
endef

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def scripts/merge_gds.py
	$(merge_gds)

gds: $(LAYOUT_DIR)/final.gds

# Routed netlist
# For the netlist simulations and the equivalence proof of the routed layout.
$(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.def flow/write_netlist.tcl
	$(call run_script,flow/write_netlist.tcl,write_netlist)

routed-netlist: $(LAYOUT_DIR)/final.v

# Prove the routed netlist equal to the RTL
$(BUILD)/equivalence_routed/passed: EQUIV_DIR := $(BUILD)/equivalence_routed
$(BUILD)/equivalence_routed/passed: $(LAYOUT_DIR)/final.v $(DESIGN_NETLIST)
	$(call run_equivalence,$<)
	touch $@

equivalence-routed: $(BUILD)/equivalence_routed/passed

# Prove the synthesized netlist equal to the RTL
$(BUILD)/equivalence_synth/passed: EQUIV_DIR := $(BUILD)/equivalence_synth
$(BUILD)/equivalence_synth/passed: $(DESIGN_NETLIST)
	$(call run_equivalence,$<)
	touch $@

.PHONY: equivalence-synth
equivalence-synth: $(BUILD)/equivalence_synth/passed

# Clock report
# Insertion delay, skew, the lead of the SRAM clocks and the skew of the port registers,
# by corner, on the extracted final layout.
CLOCK_REPORT := $(LAYOUT_DIR)/clock.rpt

$(CLOCK_REPORT): $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef scripts/clock_report.tcl scripts/clock_arrival.tcl flow/settings.tcl
	CLOCK_STAGE=$(LAYOUT_DIR)/final.odb CLOCK_SPEF=$(LAYOUT_DIR)/final.spef CLOCK_REPORT=$@.new \
	$(call run_script,scripts/clock_report.tcl,clock_report); \
	status=$$?; cat $@.new; test $$status -eq 0
	mv $@.new $@

clock-report: $(CLOCK_REPORT)

# Show the report failing on a window that no macro meets
# The leads of the final layout lie well inside 20 to 40 ps, so a window of 45 to 60 ps
# and a port limit of 0.5 ps must both fail, each by name, with the count at the end.
BAD_CLOCK_FAILURES := '^FAIL  SRAM clock .* \(window 45 to 60\)' '^FAIL  port registers of clk within 0.5 ps' \
    '^[0-9]+ passed, [0-9]+ failed$$'
clock-report-fails: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef
	CLOCK_STAGE=$(LAYOUT_DIR)/final.odb CLOCK_SPEF=$(LAYOUT_DIR)/final.spef \
	CLOCK_REPORT=$(LAYOUT_DIR)/bad_clock.rpt CLOCK_LEAD_WINDOW='45 60' CLOCK_PORT_SKEW_LIMIT=0.5 \
	$(call run_script,scripts/clock_report.tcl,bad_clock_report); \
	status=$$?; cat $(LAYOUT_DIR)/bad_clock.rpt; \
	test $$status -eq 1 || { echo "the clock report ended with $$status, not 1"; exit 1; }
	for failure in $(BAD_CLOCK_FAILURES); do \
	    grep -Eq "$$failure" $(LAYOUT_DIR)/bad_clock.rpt || { echo "missing: $$failure"; exit 1; }; \
	done
	@echo "the clock report rejects a lead window of 45 to 60 ps and a port limit of 0.5 ps"

# Hold buffer reports
# The hold buffers by the endpoints they serve, with the slack they give at SS and FF
# in both modes, on the extracted final layout of each version: the frozen block, the
# late change and the metal-only change. HOLD_BUILD names the build folder whose
# layouts are read, and HOLD_REPORT_DIR the folder of the reports.
HOLD_BUILD ?= $(BUILD)
HOLD_REPORT_DIR ?= $(BUILD)/hold_buffers
HOLD_REPORT := $(HOLD_REPORT_DIR)/frozen.rpt
HOLD_REPORTS := $(HOLD_REPORT) $(HOLD_REPORT_DIR)/eco.rpt $(HOLD_REPORT_DIR)/metal.rpt

.PHONY: hold-report-frozen hold-report-eco hold-report-metal hold-report-fails

$(HOLD_REPORT): $(HOLD_BUILD)/layout/final.def $(HOLD_BUILD)/layout/final.spef
$(HOLD_REPORT_DIR)/eco.rpt: $(HOLD_BUILD)/eco/layout/final.def $(HOLD_BUILD)/eco/layout/final.spef
$(HOLD_REPORT_DIR)/metal.rpt: $(HOLD_BUILD)/metal/layout/final.def $(HOLD_BUILD)/metal/layout/final.spef

$(HOLD_REPORTS): private LAYOUT_DIR := $(HOLD_REPORT_DIR)
$(HOLD_REPORTS): scripts/hold_buffers.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(HOLD_REPORT_DIR)
	@echo "hold report of $(filter %.def,$^)"
	REPORT_DEF=$(filter %.def,$^) REPORT_SPEF=$(filter %.spef,$^) \
	$(call run_script,scripts/hold_buffers.tcl,$(basename $(@F))); \
	status=$$?; grep -Ev '^(\[|read |generated-by)' $(basename $@).log > $@.new; \
	cat $@.new; test $$status -eq 0
	mv $@.new $@

# Compare the hold buffers of report $(1) with those of report $(2)
# Both the count and the area must be equal. Check $(3) fails on a report without them.
define same_hold_buffers
count=$$(sed -n 's/^\([0-9]*\) hold buffers, \([0-9.]*\) um2$$/\1 buffers, \2 um2/p' $(1)); \
reference=$$(sed -n 's/^\([0-9]*\) hold buffers, \([0-9.]*\) um2$$/\1 buffers, \2 um2/p' $(2)); \
if [ -z "$$count" ] || [ -z "$$reference" ]; then \
    echo "FAIL  $(3): no hold buffer count in $(1) or $(2)"; exit 1; \
elif [ "$$count" != "$$reference" ]; then \
    echo "FAIL  $(3): $$count, against $$reference in $(2)"; exit 1; \
fi; \
echo "PASS  $(3): $$count, as in $(2)"
endef

hold-report-frozen: $(HOLD_REPORT)

hold-report-eco: $(HOLD_REPORT_DIR)/eco.rpt

# The metal-only change adds no cell, so it keeps every hold buffer of the late change.
hold-report-metal: $(HOLD_REPORT_DIR)/metal.rpt $(HOLD_REPORT_DIR)/eco.rpt
	@$(call same_hold_buffers,$<,$(HOLD_REPORT_DIR)/eco.rpt,metal hold buffers)

hold-report: hold-report-frozen hold-report-eco hold-report-metal
	@for version in frozen eco metal; do \
	    echo "$$version: $$(head -n 1 $(HOLD_REPORT_DIR)/$$version.rpt)"; \
	done

# Show the comparison failing on a layout that lost a hold buffer
# The first hold buffer of the late change's DEF and SPEF is renamed out of the hold*
# names, so that the copy counts one buffer fewer than the late change.
HOLD_RENAMED_DIR := $(HOLD_REPORT_DIR)/renamed_buffer

hold-report-fails: private LAYOUT_DIR := $(HOLD_RENAMED_DIR)
hold-report-fails: $(HOLD_BUILD)/eco/layout/final.def $(HOLD_BUILD)/eco/layout/final.spef $(HOLD_REPORT_DIR)/eco.rpt
	mkdir -p $(HOLD_RENAMED_DIR)
	name=$$(sed -n -E 's/^ *- (hold[A-Za-z0-9_]*) .*/\1/p; T; q' $<); \
	test -n "$$name" || { echo "no hold buffer in $<"; exit 1; }; \
	echo "renaming $$name to renamed_$$name"; \
	sed -E "s/\b$$name\b/renamed_$$name/g" $< > $(HOLD_RENAMED_DIR)/final.def; \
	sed -E "s/\b$$name\b/renamed_$$name/g" $(word 2,$^) > $(HOLD_RENAMED_DIR)/final.spef
	REPORT_DEF=$(HOLD_RENAMED_DIR)/final.def REPORT_SPEF=$(HOLD_RENAMED_DIR)/final.spef \
	$(call run_script,scripts/hold_buffers.tcl,renamed); \
	status=$$?; grep -Ev '^(\[|read |generated-by)' $(HOLD_RENAMED_DIR)/renamed.log > $(HOLD_RENAMED_DIR)/renamed.rpt; \
	head -n 1 $(HOLD_RENAMED_DIR)/renamed.rpt; test $$status -eq 0
	($(call same_hold_buffers,$(HOLD_RENAMED_DIR)/renamed.rpt,$(HOLD_REPORT_DIR)/eco.rpt,renamed copy)) \
	    > $(HOLD_RENAMED_DIR)/compare.log; \
	status=$$?; cat $(HOLD_RENAMED_DIR)/compare.log; \
	test $$status -eq 1 || { echo "the comparison ended with $$status, not 1"; exit 1; }
	count=$$(sed -n 's/^\([0-9]*\) hold buffers.*/\1/p' $(HOLD_REPORT_DIR)/eco.rpt); \
	grep -Eq "^FAIL  renamed copy: $$((count - 1)) buffers, .* against $$count buffers, " $(HOLD_RENAMED_DIR)/compare.log
	@echo "the comparison rejects a copy of the late change with one hold buffer renamed"

# Reset bound
# Every endpoint that the reset pins reach must lie under their max-delay bound, in both
# modes, on the extracted final layout.
RESET_BOUND_REPORT := $(LAYOUT_DIR)/reset_bound.rpt

$(RESET_BOUND_REPORT): $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef scripts/reset_bound.tcl $(FUNC_SDC) $(SHIFT_SDC)
	REPORT_STAGE=$(LAYOUT_DIR)/final.odb REPORT_SPEF=$(LAYOUT_DIR)/final.spef \
	$(call run_script,scripts/reset_bound.tcl,reset_bound); \
	status=$$?; grep -E '^(FAIL|func|shift|  |[0-9]+ endpoints)' $(LAYOUT_DIR)/reset_bound.log > $@.new; \
	cat $@.new; test $$status -eq 0
	mv $@.new $@

reset-bound: $(RESET_BOUND_REPORT)

# Show the report failing on constraints without the bound
reset-bound-fails: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef
	for mode in func shift; do \
	    grep -v '^set_max_delay .* -from \[get_ports {rst_n ring_rst_n}\]' constraints/$$mode.sdc > $(LAYOUT_DIR)/no_reset_bound_$$mode.sdc; \
	done
	FUNC_SDC=$(LAYOUT_DIR)/no_reset_bound_func.sdc SHIFT_SDC=$(LAYOUT_DIR)/no_reset_bound_shift.sdc \
	REPORT_STAGE=$(LAYOUT_DIR)/final.odb REPORT_SPEF=$(LAYOUT_DIR)/final.spef \
	$(call run_script,scripts/reset_bound.tcl,bad_reset_bound); \
	status=$$?; grep -E '^(FAIL|[0-9]+ endpoints)' $(LAYOUT_DIR)/bad_reset_bound.log; \
	test $$status -eq 1 || { echo "the reset bound report ended with $$status, not 1"; exit 1; }
	grep -Eq '^FAIL  func: .* from rst_n has no bound' $(LAYOUT_DIR)/bad_reset_bound.log
	grep -Eq '^FAIL  shift: .* from ring_rst_n has no bound' $(LAYOUT_DIR)/bad_reset_bound.log
	@echo "the reset bound report rejects constraints without the bound on the reset pins"

# Setup paths by unit
# The worst setup path to each endpoint near failing on stage PATH_STAGE, grouped by
# the units of its start and end, with a slack histogram, at SS.
PATH_STAGE ?= 6_detail_place

.PHONY: path-groups
path-groups: $(LAYOUT_DIR)/$(PATH_STAGE).odb scripts/path_groups.tcl
	PATH_STAGE=$(PATH_STAGE) $(call run_script,scripts/path_groups.tcl,path_groups_$(PATH_STAGE)); \
	status=$$?; grep -Ev '^(\[|read |generated-by)' $(LAYOUT_DIR)/path_groups_$(PATH_STAGE).log \
	    | sed -n '/^path groups: /,/^worst path /p' | head -n 60; test $$status -eq 0

# Checks for every landing
$(STAMP_DIR)/flow_checks.sum: $(LAYOUT_DIR)/5_scan_stitch.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/5_scan_stitch.odb $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SETUP) flow/flow_checks.tcl)

$(LAYOUT_DIR)/flow_checks.v: $(STAMP_DIR)/flow_checks.sum
	$(call run_layout,flow_checks)

$(EQUIV_DIR)/passed: $(LAYOUT_DIR)/flow_checks.v
	$(call run_equivalence,$<)
	touch $@

check-floorplan: $(LAYOUT_DIR)/5_scan_stitch.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/5_scan_stitch.def --settings flow/settings.tcl \
	    --netlist $(DESIGN_NETLIST) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

ci-flow: $(LAYOUT_DIR)/flow_checks.v $(EQUIV_DIR)/passed check-floorplan

# Show the check failing on a known bad floorplan
# The bad case has a macro turned FS, a macro without a halo, clk on the north edge, a
# pin on M8 and a row on the die's south edge. Each must be named, and the check must
# end with its count, not a crash.
BAD_FLOORPLAN_FAILURES := 'FAIL  macro orientations' 'FAIL  every macro has a keep-out halo' \
    'FAIL  every signal pin on its edge .*clk' 'FAIL  signals on M1 to M7' \
    'FAIL  4 rows inside the core.*1 outside, the first at y 0.000' '^[0-9]+ failed$$'
check-floorplan-fails:
	mkdir -p $(LAYOUT_DIR)
	python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --settings flow/settings.tcl \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(LAYOUT_DIR)/bad_floorplan.rpt; \
	status=$$?; cat $(LAYOUT_DIR)/bad_floorplan.rpt; test $$status -eq 1
	for failure in $(BAD_FLOORPLAN_FAILURES); do \
	    grep -Eq "$$failure" $(LAYOUT_DIR)/bad_floorplan.rpt || { echo "missing: $$failure"; exit 1; }; \
	done
	@echo "the floorplan check rejects tests/cases/bad_floorplan.def for each planted fault"

# Show the utilization check failing on a die drawn for another netlist
# The placed layout's die, made 3 um taller, leaves the synthesized cells about 2
# points under the starting utilization, past the check's 1 point.
check-utilization-fails: $(LAYOUT_DIR)/5_scan_stitch.odb
	sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;/echo "DIEAREA ( 0 0 ) ( \1 $$((\2 + 3000)) ) ;"/e' \
	    $(LAYOUT_DIR)/5_scan_stitch.def > $(LAYOUT_DIR)/taller_die.def
	grep -m 1 '^DIEAREA' $(LAYOUT_DIR)/taller_die.def
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/taller_die.def --settings flow/settings.tcl \
	    --netlist $(DESIGN_NETLIST) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(LAYOUT_DIR)/taller_die.rpt; \
	status=$$?; grep -E 'utilization|failed' $(LAYOUT_DIR)/taller_die.rpt; test $$status -eq 1
	grep -Eq '^FAIL  starting utilization [0-9.]+% within 1 point of 54%' $(LAYOUT_DIR)/taller_die.rpt
	@echo "the floorplan check rejects a starting utilization 2 points off"

# Continuous integration
# The sign-off command judges the bench, mutants and the placed constraints; the own
# scripts cover the model, the unit benches and the floorplan targets.
SIGNOFF_CONFIG := signoff/pisolite_npu.toml

model-test:
	python3 -m pytest -q model

unit-test:
	bash tests/run_units.sh

bench:
	bash tests/run_bench.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

signoff-early: $(LAYOUT_DIR)/5_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_scan_stitch.def

ECO_SIGNOFF_CONFIG := signoff/pisolite_npu_eco.toml

# The ECO's patched copy: its unit benches, its bench under the sign-off command, and
# the new tests failing on the frozen partial-sum store
eco-function: eco-unit-test eco-tests-fail-frozen
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_eco_function

# The jobs fall in five groups that share no build folder: the block's function group
# (model, unit benches, sign-off's bench, coverage and mutants), the patched copies' group
# (the ECO's and the metal-only change's benches), the block's flow group (synthesis and
# placement with their checks, the equivalence proof and the early sign-off), the
# grade's group and the derivative's group.
CI_FUNCTION := model-test unit-test unit-gate-fails route-overflow-fails compare-models-cases signoff-function
CI_COPIES := eco-function metal-function
CI_FLOW := ci-flow check-floorplan-fails check-utilization-fails signoff-early
CI_BLOCK := $(CI_FUNCTION) $(CI_COPIES) $(CI_FLOW)
CI_FLOW_THREADS ?= 6
CI_GRADE_THREADS ?= 4
CI_WIDE_THREADS ?= 4

.PHONY: ci-block ci-function ci-copies ci-flow-group
ci-block: $(CI_BLOCK)
ci-function: $(CI_FUNCTION)
ci-copies: $(CI_COPIES)
ci-flow-group: $(CI_FLOW)

# Run the five groups side by side
# The patched copies are made first, so that the four makes only read them. Each line
# of output carries the name of its group, and each group's time is printed at its end.
define ci_group
(set -o pipefail; start=$$(date +%s); $(MAKE) --no-print-directory $(2) 2>&1 | sed -u 's/^/$(1): /'; \
    status=$$?; echo "$(1): group ended with $$status after $$(( $$(date +%s) - start )) s"; exit $$status)
endef

ci:
	$(MAKE) --no-print-directory eco-source metal-source fast-source wide-source
	@echo "ci: the block's function, copies and flow groups, the grade's and the derivative's groups side by side"
	@$(call ci_group,function,ci-function) & function=$$!; \
	$(call ci_group,copies,ci-copies) & copies=$$!; \
	$(call ci_group,flow,ci-flow-group THREADS=$(CI_FLOW_THREADS)) & flow=$$!; \
	$(call ci_group,grade,ci-fast THREADS=$(CI_GRADE_THREADS)) & grade=$$!; \
	$(call ci_group,wide,ci-wide THREADS=$(CI_WIDE_THREADS)) & wide=$$!; \
	wait $$function; function_status=$$?; wait $$copies; copies_status=$$?; \
	wait $$flow; flow_status=$$?; wait $$grade; grade_status=$$?; wait $$wide; wide_status=$$?; \
	echo "ci: function ended with $$function_status, copies with $$copies_status, flow with $$flow_status, grade with $$grade_status, derivative with $$wide_status"; \
	test $$function_status -eq 0 && test $$copies_status -eq 0 && test $$flow_status -eq 0 && test $$grade_status -eq 0 \
	    && test $$wide_status -eq 0

# Layout picture
# Cells are drawn only from 0.25 um a pixel down, and their outlines fill the image with
# fine detail, so the colours are cut to 16 to keep the file small.
picture: $(LAYOUT_DIR)/6_detail_place.odb
	mkdir -p $(dir $(PICTURE))
	PICTURE=$(LAYOUT_DIR)/picture.png PICTURE_DEF=$(LAYOUT_DIR)/6_detail_place.def PICTURE_RESOLUTION=0.25 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit \
	    -log $(LAYOUT_DIR)/picture.log scripts/picture.tcl > /dev/null
	magick $(LAYOUT_DIR)/picture.png -colors 16 $(PICTURE)
	@echo "picture written to $(PICTURE)"

# Routed picture
# The wires fill every pixel, so the colours are cut to 32 to keep the file small.
ROUTED_PICTURE ?= runs/images/$(DESIGN_TOP)_routed.png

routed-picture: $(LAYOUT_DIR)/final.def
	mkdir -p $(dir $(ROUTED_PICTURE))
	PICTURE=$(LAYOUT_DIR)/routed_picture.png PICTURE_DEF=$< PICTURE_RESOLUTION=0.25 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit \
	    -log $(LAYOUT_DIR)/routed_picture.log scripts/picture.tcl > /dev/null
	magick $(LAYOUT_DIR)/routed_picture.png -colors 32 $(ROUTED_PICTURE)
	@echo "picture written to $(ROUTED_PICTURE)"

# Sign-off
# Everything is built from the RTL to the GDS, and the own checks run, before the
# sign-off command. Use make -k to have it run when an own check fails.
signoff: signoff-frozen signoff-eco signoff-metal signoff-fast signoff-wide

# SIGNOFF_FLAGS passes options to both sign-off runs, such as --record to write their
# figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-frozen: $(LAYOUT_DIR)/final.gds $(CLOCK_REPORT) $(RESET_BOUND_REPORT) $(HOLD_REPORT) check-floorplan-final \
    check-slvt-fails own-checks
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# Floorplan check of the routed layout
# The clock tree and the timing repairs add and swap cells after placement, so the
# SLVT share is counted on the final DEF.
check-floorplan-final: $(LAYOUT_DIR)/final.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl \
	    --netlist $(DESIGN_NETLIST) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Show the check failing on a layout above the SLVT cap
# LVT and RVT cells of the final DEF turn SLVT in DEF order until SLVT is just over
# 26% of the cells that the check counts.
check-slvt-fails: $(LAYOUT_DIR)/final.def scripts/slvt_over_cap.py
	python3 scripts/slvt_over_cap.py --def $< --share 0.26 --out $(LAYOUT_DIR)/slvt_over_cap.def
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/slvt_over_cap.def --settings flow/settings.tcl \
	    --netlist $(DESIGN_NETLIST) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(LAYOUT_DIR)/slvt_over_cap.rpt; \
	status=$$?; grep -E 'SLVT|failed' $(LAYOUT_DIR)/slvt_over_cap.rpt; test $$status -eq 1
	grep -Eq '^FAIL  SLVT 26\.0% of [0-9]+ cells at most 25%' $(LAYOUT_DIR)/slvt_over_cap.rpt
	rm -f $(LAYOUT_DIR)/slvt_over_cap.def
	@echo "the floorplan check rejects a final layout with 26% SLVT"

# Own checks of the routed layout
# The scan shift and reset runs take the routed netlist, and equivalence proves it.
own-checks: $(LAYOUT_DIR)/final.v equivalence-routed route-overflow
	$(MAKE) --no-print-directory scan-sim NETLIST=$(LAYOUT_DIR)/final.v SCAN_REPORT=$(LAYOUT_DIR)/scan_chains_restitched.rpt
	$(MAKE) --no-print-directory reset-x NETLIST=$(LAYOUT_DIR)/final.v

# Global route overflow
# Detailed routing starts from the global route stage's last route: its update, or the
# second route of every net where the update overflowed. That route's congestion table
# must show no overflow on any layer. The planted logs show the check failing on an
# update that overflows, on a log with the first route's table alone, on a table without
# its Total row, and on a second route that overflows.
route-overflow: $(LAYOUT_DIR)/8_global_route.odb
	python3 scripts/route_overflow.py --log $(LAYOUT_DIR)/global_route.log \
	    $$(test -f $(LAYOUT_DIR)/global_reroute.log && echo --reroute-log $(LAYOUT_DIR)/global_reroute.log)

ROUTE_OVERFLOW_CASES := update_overflow:'FAIL  route overflow: the update.s routes overflow on M6' \
    first_route_only:'FAIL  route overflow: 1 congestion tables' no_total:'FAIL  route overflow: line [0-9]+: a congestion table without its Total row' \
    second_route_overflow:'FAIL  route overflow: the second route.s routes overflow on M4'
route-overflow-fails:
	@for item in $(ROUTE_OVERFLOW_CASES); do \
	    name=$${item%%:*}; expected=$${item#*:}; case=tests/cases/route_overflow/$$name; \
	    output=$$(python3 scripts/route_overflow.py --log $$case.log $$(test -f $$case.reroute.log && echo --reroute-log $$case.reroute.log)); status=$$?; \
	    echo "$$output"; \
	    test $$status -eq 1 || { echo "route-overflow-fails: $$name exited with $$status, not 1"; exit 1; }; \
	    echo "$$output" | grep -Eq "$$expected" || { echo "route-overflow-fails: $$name gave no '$$expected'"; exit 1; }; \
	done
	@echo "the route overflow check rejects each planted log"

.PHONY: route-overflow route-overflow-fails

# Slack classes
# The worst slack of every check class, by mode and corner, from the sign-off reports of
# each level. SLACK_CLASSES names the file that keeps the tables.
SIGNOFF_LEVELS := $(DESIGN_TOP) $(DESIGN_TOP)_eco $(DESIGN_TOP)_metal $(DESIGN_TOP)_fast $(DESIGN_TOP)_wide
SLACK_CLASSES ?= $(BUILD)/slack_classes.rst

slack-classes:
	@mkdir -p $(dir $(SLACK_CLASSES))
	python3 scripts/slack_classes.py $(addprefix $(BUILD)/signoff/,$(SIGNOFF_LEVELS)) > $(SLACK_CLASSES).new; \
	status=$$?; cat $(SLACK_CLASSES).new; test $$status -eq 0
	mv $(SLACK_CLASSES).new $(SLACK_CLASSES)
	@echo "slack classes written to $(SLACK_CLASSES)"

# Show the tables failing on planted reports
# The good copy holds a few rows of the frozen block's reports and must give good.rst.
# One copy lacks a min_period.rpt and one has a slack row cut short. Each must end
# with 1 and name its fault.
SLACK_CLASS_CASES := missing_report:'FAIL  slack classes missing_report func TT: no .*/func/TT/min_period.rpt$$' \
    unparsed_row:'FAIL  slack classes unparsed_row shift FF: .*/shift/FF/sta.tsv:27: cannot parse slack row'
slack-classes-fails:
	@python3 scripts/slack_classes.py tests/cases/slack_classes/good | diff - tests/cases/slack_classes/good.rst \
	    || { echo "slack-classes-fails: the good copy does not give good.rst"; exit 1; }
	@for item in $(SLACK_CLASS_CASES); do \
	    name=$${item%%:*}; expected=$${item#*:}; \
	    output=$$(python3 scripts/slack_classes.py tests/cases/slack_classes/$$name); status=$$?; \
	    echo "$$output"; \
	    test $$status -eq 1 || { echo "slack-classes-fails: $$name exited with $$status, not 1"; exit 1; }; \
	    echo "$$output" | grep -Eq "$$expected" || { echo "slack-classes-fails: $$name gave no '$$expected'"; exit 1; }; \
	done
	@echo "the slack tables reject each planted copy"

.PHONY: slack-classes slack-classes-fails

# Mutant proofs
# Each surviving mutant is a patch of the frozen RTL. Its array and the original are
# driven by one sequencer from reset in a harness, and the model checker proves that
# they agree wherever the block reads them. A harness may assume a lemma, a property of
# the frozen RTL that is proved in a smaller harness of its own and seen to fail on the
# broken copy in tests/cases/mutants/broken/.
MUTANT_DIR := $(BUILD)/mutant_proofs
MUTANT_PATCHES := $(sort $(wildcard tests/cases/mutants/*.patch))
MUTANT_NAMES := $(basename $(notdir $(MUTANT_PATCHES)))
MUTANT_LEMMAS := project_table_hold
MUTANT_PROOF_TIMEOUT := 1800

.PHONY: mutant-proofs

# Run job $(1) in the folder of $@ and require result $(2) with exit code $(3)
define run_mutant_sby
	(cd $(dir $@) && timeout $(MUTANT_PROOF_TIMEOUT) sby -f $(1).sby > sby.log 2>&1); \
	status=$$?; grep -E 'summary: (engine|successful|  failed)|DONE' $(dir $@)sby.log; \
	test $$status -eq $(3) && grep -q 'DONE ($(2), rc=$(3))' $(dir $@)sby.log \
	    || { echo "mutant-proofs: $(1) did not end in $(2) (exit $$status)"; exit 1; }
endef

$(MUTANT_DIR)/%/src/patched: tests/cases/mutants/%.patch $(RTL_FILES)
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	cp -r rtl $(dir $@)
	patch -p1 --no-backup-if-mismatch -d $(dir $@) < $<
	touch $@

$(MUTANT_DIR)/%/formal/passed: $(MUTANT_DIR)/%/src/patched tests/mutants/%.sv tests/mutants/%.sby tests/mutants/fakeram_256x128.sv
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	cp $(RTL_FILES) sim/ICGx1_ASAP7_75t_L.sv tests/mutants/fakeram_256x128.sv tests/mutants/$*.sv tests/mutants/$*.sby $(dir $@)
	module=$$(sed -n 's|^+++ b/rtl/\(.*\)\.sv$$|\1|p' tests/cases/mutants/$*.patch); \
	sed "s/^module $$module\b/module $${module}_mutant/" $(MUTANT_DIR)/$*/src/rtl/$$module.sv > $(dir $@)$${module}_mutant.sv
	@echo "mutant-proofs: proving $* against the frozen RTL"
	$(call run_mutant_sby,$*,PASS,0)
	touch $@

# The weight mutant's harness assumes that the projection table's read data holds
# from the first part of a load to the second
$(MUTANT_DIR)/project_lane0_weight/formal/passed: $(MUTANT_DIR)/lemmas/project_table_hold/formal/passed

$(MUTANT_DIR)/lemmas/%/formal/passed: tests/mutants/%.sv tests/mutants/%.sby tests/mutants/fakeram_256x128.sv $(RTL_FILES)
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	cp $(RTL_FILES) sim/ICGx1_ASAP7_75t_L.sv tests/mutants/fakeram_256x128.sv tests/mutants/$*.sv tests/mutants/$*.sby $(dir $@)
	@echo "mutant-proofs: proving the lemma $* on the frozen RTL"
	$(call run_mutant_sby,$*,PASS,0)
	touch $@

# The lemma must fail on its broken copy, with a counterexample
$(MUTANT_DIR)/lemmas/%/broken/failed: tests/cases/mutants/broken/%.patch tests/mutants/%.sv tests/mutants/%.sby tests/mutants/fakeram_256x128.sv $(RTL_FILES)
	rm -rf $(dir $@) && mkdir -p $(dir $@)src
	cp -r rtl $(dir $@)src
	patch -p1 --no-backup-if-mismatch -d $(dir $@)src < $<
	cp $(addprefix $(dir $@)src/,$(RTL_FILES)) sim/ICGx1_ASAP7_75t_L.sv tests/mutants/fakeram_256x128.sv tests/mutants/$*.sv tests/mutants/$*.sby $(dir $@)
	@echo "mutant-proofs: checking that the lemma $* fails on $<"
	$(call run_mutant_sby,$*,FAIL,2)
	grep -q 'summary: *failed assertion' $(dir $@)sby.log
	touch $@

mutant-proofs: $(foreach name,$(MUTANT_LEMMAS),$(MUTANT_DIR)/lemmas/$(name)/formal/passed $(MUTANT_DIR)/lemmas/$(name)/broken/failed)
mutant-proofs: $(foreach name,$(MUTANT_NAMES),$(MUTANT_DIR)/$(name)/formal/passed)
	@echo "mutant-proofs: lemmas proved, and failing on their broken copies: $(MUTANT_LEMMAS)"
	@echo "mutant-proofs: $(words $(MUTANT_NAMES)) mutants proved against the frozen RTL"

.SECONDARY: $(foreach name,$(MUTANT_NAMES),$(MUTANT_DIR)/$(name)/src/patched)

include tools/mutant_proofs.mk

# Print a variable
print-%:
	@echo '$($*)'

clean-layout:
	rm -rf $(LAYOUT_DIR) $(EQUIV_DIR) $(STAMP_DIR)/[0-9]*_*.sum $(STAMP_DIR)/flow_checks.sum

# Hand-off views
include views.mk

# Late change
include eco.mk
include metal.mk
include fast.mk
include fast_tests.mk
include wide.mk
include spares.mk

# ECO synthesis
# The patched RTL is synthesized as the frozen block was, keeping the partial sums
# as named nets, where the new logic starts.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
FROZEN_LAYOUT_DIR := $(LAYOUT_DIR)
ECO_CONE := $(ECO_DIR)/cone.txt

$(STAMP_DIR)/eco_synth.sum: $(ECO_SRC)/design.json FORCE
	$(call content_stamp,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS))

$(ECO_NETLIST): private SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_NETLIST): private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_NETLIST): private export SYNTH_KEEP_NETS := u_psum/sum[*]
$(ECO_NETLIST): $(STAMP_DIR)/eco_synth.sum
	$(run_synthesis)
	python3 scripts/cell_count.py $@ $(SLOW_LIBS) | tee $(ECO_SYNTH_DIR)/cell_count.rpt

# Cone of the new logic
# From the kept partial sums and the registers to the partial-sum write pins and
# the output stage's sum registers.
$(ECO_CONE): $(ECO_NETLIST) scripts/eco_cone.py
	python3 scripts/eco_cone.py --netlist $< --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --keep 'u_psum/sum\[\d+\]\[\d+\]' \
	    --ends 'u_psum/g_ram\[\d\]\.u_ram/u_macro/wdata_in\[\d+\]' 'u_output/sum_in\[\d+\]\[\d+\]\$$_DFF_P_/D' \
	    --out $@

# ECO layout
# The first stage takes the new logic into the routed frozen database, places and
# repairs it; the second routes, fills and writes the ECO's final database, DEF and SPEF.
$(STAMP_DIR)/eco_placed.sum: $(ECO_CONE) $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef FORCE
	$(call content_stamp,$(ECO_CONE) $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef $(FUNC_SDC) $(LAYOUT_SETUP) \
	    $(LAYOUT_SHARED) flow/eco.tcl)

$(ECO_LAYOUT_DIR)/eco_placed.odb: private LAYOUT_DIR := $(ECO_LAYOUT_DIR)
$(ECO_LAYOUT_DIR)/eco_placed.odb: private export ECO_START := $(FROZEN_LAYOUT_DIR)/final.odb
$(ECO_LAYOUT_DIR)/eco_placed.odb: private export ECO_START_SPEF := $(FROZEN_LAYOUT_DIR)/final.spef
$(ECO_LAYOUT_DIR)/eco_placed.odb: private export ECO_CONE := $(ECO_CONE)
$(ECO_LAYOUT_DIR)/eco_placed.odb: $(STAMP_DIR)/eco_placed.sum
	$(call run_layout,eco)

$(STAMP_DIR)/eco_route.sum: $(ECO_LAYOUT_DIR)/eco_placed.odb FORCE
	$(call content_stamp,$(ECO_LAYOUT_DIR)/eco_placed.odb $(FUNC_SDC) $(LAYOUT_SETUP) $(LAYOUT_SHARED) \
	    flow/macro_pins.tcl flow/eco_route.tcl)

$(ECO_LAYOUT_DIR)/final.odb: private LAYOUT_DIR := $(ECO_LAYOUT_DIR)
$(ECO_LAYOUT_DIR)/final.odb: $(STAMP_DIR)/eco_route.sum
	$(call run_layout,eco_route)

$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.spef: $(ECO_LAYOUT_DIR)/final.odb
	test -s $@ && touch $@

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def scripts/merge_gds.py
	$(merge_gds)

$(ECO_LAYOUT_DIR)/final.v: private LAYOUT_DIR := $(ECO_LAYOUT_DIR)
$(ECO_LAYOUT_DIR)/final.v: $(ECO_LAYOUT_DIR)/final.def flow/write_netlist.tcl
	$(call run_script,flow/write_netlist.tcl,write_netlist)

# Own checks of the ECO
# The routed ECO netlist is proved equal to the patched RTL, and the scan shift and
# reset simulations run on it as on the frozen block's.
$(ECO_DIR)/equivalence/passed: private EQUIV_DIR := $(ECO_DIR)/equivalence
$(ECO_DIR)/equivalence/passed: private SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_DIR)/equivalence/passed: private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_DIR)/equivalence/passed: $(ECO_LAYOUT_DIR)/final.v $(ECO_NETLIST)
	$(call run_equivalence,$<)
	touch $@

eco-own-checks: $(ECO_LAYOUT_DIR)/final.v $(ECO_DIR)/equivalence/passed
	$(MAKE) --no-print-directory scan-sim NETLIST=$(ECO_LAYOUT_DIR)/final.v SCAN_SIM_DIR=$(ECO_DIR)/scan_sim SCAN_REPORT=$(LAYOUT_DIR)/scan_chains_restitched.rpt
	$(MAKE) --no-print-directory reset-x NETLIST=$(ECO_LAYOUT_DIR)/final.v DESIGN_NETLIST=$(ECO_NETLIST) RESET_X_DIR=$(ECO_DIR)/reset_x
	$(MAKE) --no-print-directory eco-saturate-sim
	$(MAKE) --no-print-directory scan-chains-check scan-chains-fails

# Floorplan check of the ECO
# Beside the frozen block's checks, every macro must keep its origin and orientation.
check-floorplan-eco: $(ECO_LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.def
	python3 scripts/check_floorplan.py --def $(ECO_LAYOUT_DIR)/final.def --settings flow/settings.tcl \
	    --netlist $(ECO_NETLIST) --frozen $(LAYOUT_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Show the check failing on a moved macro
# One partial-sum macro of the ECO's DEF is shifted one site east.
check-eco-macros-fails: $(ECO_LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.def
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    text, count = re.subn(r"(- u_psum\\/g_ram\\\[0\\\]\.u_ram\\/u_macro fakeregfile_128x64 .*?\( )(\d+)", \
	        lambda match: match.group(1) + str(int(match.group(2)) + 54), text, count=1); \
	    assert count == 1, "no partial-sum macro in the DEF"; open(sys.argv[2], "w").write(text)' \
	    $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/moved_macro.def
	python3 scripts/check_floorplan.py --def $(ECO_LAYOUT_DIR)/moved_macro.def --settings flow/settings.tcl \
	    --frozen $(LAYOUT_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(ECO_LAYOUT_DIR)/moved_macro.rpt; \
	status=$$?; grep -E 'macros at the origin|failed' $(ECO_LAYOUT_DIR)/moved_macro.rpt; test $$status -eq 1
	grep -Eq '^FAIL  16 macros at the origin and orientation of .* \(1 differ: u_psum/g_ram\[0\]\.u_ram/u_macro\)' \
	    $(ECO_LAYOUT_DIR)/moved_macro.rpt
	@echo "the floorplan check rejects an ECO with a partial-sum macro moved one site"

# Picture of the accumulate channel
# The macros and the cells that the ECO added, without the frozen cells and wires,
# around the partial-sum macros.
ECO_PICTURE ?= runs/images/$(DESIGN_TOP)_eco_channel.png

eco-picture: $(ECO_LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.def
	mkdir -p $(dir $(ECO_PICTURE))
	python3 scripts/eco_added_def.py $(ECO_LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/eco_added.def
	PICTURE=$(ECO_LAYOUT_DIR)/eco_picture.png PICTURE_DEF=$(ECO_LAYOUT_DIR)/eco_added.def \
	PICTURE_AREA='140 0 200 100' PICTURE_RESOLUTION=0.05 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit \
	    -log $(ECO_LAYOUT_DIR)/eco_picture.log scripts/picture.tcl > /dev/null
	magick $(ECO_LAYOUT_DIR)/eco_picture.png -resize 50% -colors 16 $(ECO_PICTURE)
	@echo "picture written to $(ECO_PICTURE)"

# ECO sign-off
# The ECO starts from the frozen block's routed database, and its sign-off runs after
# the frozen block's, one at a time.
signoff-eco: $(ECO_LAYOUT_DIR)/final.gds check-floorplan-eco check-eco-macros-fails eco-own-checks
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

.PHONY: eco-synth eco-layout eco-gds check-floorplan-eco check-eco-macros-fails eco-own-checks eco-picture
eco-synth: $(ECO_NETLIST)
eco-layout: $(ECO_LAYOUT_DIR)/final.odb
eco-gds: $(ECO_LAYOUT_DIR)/final.gds
# Metal-only change
# The patched RTL is synthesized as the late change's was. The new next state of
# commit_overrun is taken from it as a cone back to the registers, mapped onto the
# spare masters alone, and connected to free spares on the late change's routed
# database. Only the nets that the change touches are routed, with every other net
# held, and their routes are spliced into the late change's DEF.
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_NETLIST := $(METAL_SYNTH_DIR)/$(DESIGN_TOP).v
METAL_RTL_FILES = $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_LAYOUT_DIR := $(METAL_DIR)/layout
METAL_MAP_DIR := $(METAL_DIR)/spare_map
METAL_CONE := $(METAL_DIR)/cone.txt
METAL_END := u_ring/commit_overrun\$$.*/D
SPARE_MASTERS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
    OAI22x1_ASAP7_75t_R BUFx4_ASAP7_75t_R
METAL_LAYERS := M2-M5
METAL_METALS := M2 M3 M4 M5
METAL_VIAS := VIA12 VIA23 VIA34 VIA45

$(STAMP_DIR)/metal_synth.sum: $(METAL_SRC)/design.json FORCE
	$(call content_stamp,$(METAL_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS))

$(METAL_NETLIST): private SYNTH_DIR := $(METAL_SYNTH_DIR)
$(METAL_NETLIST): private RTL_FILES := $(METAL_RTL_FILES)
$(METAL_NETLIST): private export SYNTH_KEEP_NETS := u_psum/sum[*]
$(METAL_NETLIST): $(STAMP_DIR)/metal_synth.sum
	$(run_synthesis)
	python3 scripts/cell_count.py $@ $(SLOW_LIBS) | tee $(METAL_SYNTH_DIR)/cell_count.rpt

# Cone of the changed register
$(METAL_CONE): $(METAL_NETLIST) scripts/eco_cone.py
	python3 scripts/eco_cone.py --netlist $< --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --keep '(?!)' --ends '$(METAL_END)' --out $@

# Map the cone onto the spare masters
$(METAL_MAP_DIR)/table.txt: $(METAL_CONE) scripts/spare_map.py tools/tools.mk
	mkdir -p $(METAL_MAP_DIR)
	python3 scripts/spare_map.py module --cone $< --lib $(SLOW_LIBS) --spares $(SPARE_MASTERS) \
	    --lib-dir $(METAL_MAP_DIR)/libs --out $(METAL_MAP_DIR)/cone.v
	$(call run_spare_mapping,metal_cone,$(METAL_MAP_DIR)/libs/*.lib,$(METAL_MAP_DIR)/mapped.v,$(METAL_MAP_DIR)/cone.v)
	python3 scripts/spare_map.py table --cone $< --netlist $(METAL_MAP_DIR)/mapped.v \
	    --lef $(TECH_LEF) $(CELL_LEFS) --spares $(SPARE_MASTERS) --out $@

# Connect the spares
$(STAMP_DIR)/metal_connected.sum: $(METAL_MAP_DIR)/table.txt $(ECO_LAYOUT_DIR)/final.def FORCE
	$(call content_stamp,$(METAL_MAP_DIR)/table.txt $(ECO_LAYOUT_DIR)/final.def $(LAYOUT_SETUP) flow/metal_eco.tcl)

$(METAL_LAYOUT_DIR)/metal_connected.def: private LAYOUT_DIR := $(METAL_LAYOUT_DIR)
$(METAL_LAYOUT_DIR)/metal_connected.def: private export METAL_START := $(ECO_LAYOUT_DIR)/final.odb
$(METAL_LAYOUT_DIR)/metal_connected.def: private export METAL_TABLE := $(METAL_MAP_DIR)/table.txt
$(METAL_LAYOUT_DIR)/metal_connected.def: $(STAMP_DIR)/metal_connected.sum
	$(call run_layout,metal_eco)

# Route the touched nets with every other net held
$(METAL_LAYOUT_DIR)/metal_routed.def: private LAYOUT_DIR := $(METAL_LAYOUT_DIR)
$(METAL_LAYOUT_DIR)/metal_routed.def: private export HELD_ROUTE_DEF := $(METAL_LAYOUT_DIR)/metal_connected.def
$(METAL_LAYOUT_DIR)/metal_routed.def: private export HELD_ROUTE_CHANGES := $(METAL_LAYOUT_DIR)/metal_changes.txt
$(METAL_LAYOUT_DIR)/metal_routed.def: private export HELD_ROUTE_LABEL := metal
$(METAL_LAYOUT_DIR)/metal_routed.def: private export HELD_ROUTE_LAYERS := $(METAL_LAYERS)
$(METAL_LAYOUT_DIR)/metal_routed.def: $(METAL_LAYOUT_DIR)/metal_connected.def flow/held_route.tcl flow/macro_pins.tcl
	$(call run_layout,held_route)

# Splice the routes into the connected DEF
$(METAL_LAYOUT_DIR)/final.def: $(METAL_LAYOUT_DIR)/metal_routed.def scripts/route_splice.py
	python3 scripts/route_splice.py --connected $(METAL_LAYOUT_DIR)/metal_connected.def --routed $< \
	    --changes $(METAL_LAYOUT_DIR)/metal_changes.txt --metals $(METAL_METALS) --vias $(METAL_VIAS) --out $@

$(METAL_LAYOUT_DIR)/final.odb $(METAL_LAYOUT_DIR)/final.spef: private LAYOUT_DIR := $(METAL_LAYOUT_DIR)
$(METAL_LAYOUT_DIR)/final.odb: $(METAL_LAYOUT_DIR)/final.def flow/metal_finish.tcl
	$(call run_layout,metal_finish)

$(METAL_LAYOUT_DIR)/final.spef: $(METAL_LAYOUT_DIR)/final.odb
	test -s $@ && touch $@

$(METAL_LAYOUT_DIR)/final.gds: $(METAL_LAYOUT_DIR)/final.def scripts/merge_gds.py
	$(merge_gds)

$(METAL_LAYOUT_DIR)/final.v: private LAYOUT_DIR := $(METAL_LAYOUT_DIR)
$(METAL_LAYOUT_DIR)/final.v: $(METAL_LAYOUT_DIR)/final.odb flow/write_netlist.tcl
	$(call run_script,flow/write_netlist.tcl,write_netlist)

# Own checks of the metal-only change
$(METAL_DIR)/equivalence/passed: private EQUIV_DIR := $(METAL_DIR)/equivalence
$(METAL_DIR)/equivalence/passed: private SYNTH_DIR := $(METAL_SYNTH_DIR)
$(METAL_DIR)/equivalence/passed: private RTL_FILES := $(METAL_RTL_FILES)
$(METAL_DIR)/equivalence/passed: $(METAL_LAYOUT_DIR)/final.v $(METAL_NETLIST)
	$(call run_equivalence,$<)
	touch $@

check-floorplan-metal: $(METAL_LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.def
	python3 scripts/check_floorplan.py --def $(METAL_LAYOUT_DIR)/final.def --settings flow/settings.tcl \
	    --netlist $(METAL_NETLIST) --frozen $(LAYOUT_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Metal1 under the new vias
# Every new VIA12 must keep its Metal1 cover inside a pin of its own net, so that the
# Metal1 mask is that of the late change. The planted case moves the first new via of
# the metal-only change's output net 0.054 um along Metal2, off its pin.
VIA_COVER_CHECK = python3 scripts/check_via_covers.py --start $(ECO_LAYOUT_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS)

check-via-covers: $(METAL_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.def
	$(VIA_COVER_CHECK) --def $<

check-via-covers-fails: $(METAL_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.def
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    entry = re.search(r"^    - metal_cone_out .*?;\n", text, re.M | re.S); \
	    moved = re.sub(r"(M1 \( )(\d+)( \d+ \) VIA12)", lambda match: match.group(1) + str(int(match.group(2)) + 54) + match.group(3), entry.group(0), count=1); \
	    assert moved != entry.group(0), "no VIA12 on metal_cone_out"; \
	    open(sys.argv[2], "w").write(text[:entry.start()] + moved + text[entry.end():])' \
	    $< $(METAL_LAYOUT_DIR)/moved_via.def
	$(VIA_COVER_CHECK) --def $(METAL_LAYOUT_DIR)/moved_via.def > $(METAL_LAYOUT_DIR)/moved_via.rpt; \
	status=$$?; cat $(METAL_LAYOUT_DIR)/moved_via.rpt; test $$status -eq 1
	grep -Eq '^FAIL  every new VIA12 has its M1 cover inside a pin of its net.*1 outside: metal_cone_out at ' \
	    $(METAL_LAYOUT_DIR)/moved_via.rpt
	rm -f $(METAL_LAYOUT_DIR)/moved_via.def
	@echo "the via cover check rejects a new via moved off its pin"

# Picture of the spare groups
# The macros and the spare cells of the frozen block, without the other cells and wires.
SPARES_PICTURE ?= runs/images/$(DESIGN_TOP)_spares.png

spares-picture: $(LAYOUT_DIR)/final.def
	mkdir -p $(dir $(SPARES_PICTURE))
	python3 scripts/spares_def.py $< $(LAYOUT_DIR)/spares.def
	PICTURE=$(LAYOUT_DIR)/spares_picture.png PICTURE_DEF=$(LAYOUT_DIR)/spares.def PICTURE_RESOLUTION=0.25 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit \
	    -log $(LAYOUT_DIR)/spares_picture.log scripts/picture.tcl > /dev/null
	magick $(LAYOUT_DIR)/spares_picture.png -colors 16 $(SPARES_PICTURE)
	@echo "picture written to $(SPARES_PICTURE)"

# Metal-only change sign-off
signoff-metal: $(METAL_LAYOUT_DIR)/final.gds $(METAL_LAYOUT_DIR)/final.spef check-floorplan-metal $(METAL_DIR)/equivalence/passed \
    hold-report check-spares check-spares-fails check-via-covers check-via-covers-fails
	signoff run $(METAL_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

.PHONY: metal-synth metal-layout metal-gds check-floorplan-metal signoff-metal check-via-covers check-via-covers-fails spares-picture
metal-synth: $(METAL_NETLIST)
metal-layout: $(METAL_LAYOUT_DIR)/final.odb
metal-gds: $(METAL_LAYOUT_DIR)/final.gds

include release.mk
include tests/unit_fails.mk
include tests/scan/scan_checks.mk
