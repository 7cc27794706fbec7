# Pisolite-NPU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_TOP := pisolite_npu
THREADS ?= 8
BUILD := build

# Sources
# Packages come first, since the other files import them.
RTL_ALL = $(sort $(shell find rtl -name '*.sv' 2>/dev/null))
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

export DESIGN_TOP THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS MACRO_LIBS
export DONT_USE_CELLS FUNC_SDC SHIFT_SDC LAYOUT_DIR
export DESIGN_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

include tools/tools.mk

.PHONY: synth floorplan place ci-flow picture check-floorplan check-floorplan-fails clean-layout FORCE
.PHONY: ci model-test unit-test bench signoff-function signoff-early

# Stamp the content of a stage's inputs
# The stamp file changes only when that content does, so a fresh checkout redoes nothing.
define content_stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

LAYOUT_SETUP := flow/setup.tcl flow/settings.tcl tools/tools.mk

# Synthesis
synth: $(DESIGN_NETLIST)

$(STAMP_DIR)/synth.sum: FORCE
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS))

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
	$(call content_stamp,$(LAYOUT_DIR)/4_global_place.odb $(FUNC_SDC) $(LAYOUT_SETUP) flow/scan_stitch.tcl)

$(STAMP_DIR)/6_detail_place.sum: $(LAYOUT_DIR)/5_scan_stitch.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/5_scan_stitch.odb $(FUNC_SDC) $(LAYOUT_SETUP) flow/detail_place.tcl)

$(LAYOUT_DIR)/%.odb: $(STAMP_DIR)/%.sum
	$(call run_layout,$(subst $(firstword $(subst _, ,$*))_,,$*))

floorplan: $(LAYOUT_DIR)/3_scan_swap.odb

place: $(LAYOUT_DIR)/6_detail_place.odb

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
# The bad case has a macro turned FS, a macro without a halo, clk on the north edge and a
# pin on M8. Each must be named, and the check must end with its count, not a crash.
BAD_FLOORPLAN_FAILURES := 'FAIL  macro orientations' 'FAIL  every macro has a keep-out halo' \
    'FAIL  every signal pin on its edge .*clk' 'FAIL  signals on M1 to M7' '^[0-9]+ failed$$'
check-floorplan-fails:
	mkdir -p $(LAYOUT_DIR)
	python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --settings flow/settings.tcl \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(LAYOUT_DIR)/bad_floorplan.rpt; \
	status=$$?; cat $(LAYOUT_DIR)/bad_floorplan.rpt; test $$status -eq 1
	for failure in $(BAD_FLOORPLAN_FAILURES); do \
	    grep -Eq "$$failure" $(LAYOUT_DIR)/bad_floorplan.rpt || { echo "missing: $$failure"; exit 1; }; \
	done
	@echo "the floorplan check rejects tests/cases/bad_floorplan.def for each planted fault"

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff_function

signoff-early: $(LAYOUT_DIR)/5_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_scan_stitch.def

ci: model-test unit-test signoff-function ci-flow check-floorplan-fails signoff-early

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

# Print a variable
print-%:
	@echo '$($*)'

clean-layout:
	rm -rf $(LAYOUT_DIR) $(EQUIV_DIR) $(STAMP_DIR)/[0-9]_*.sum $(STAMP_DIR)/flow_checks.sum
