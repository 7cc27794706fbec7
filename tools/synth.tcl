# Synthesis of pisolite_npu

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read libraries
# Standard cells first, since the first library sets the units (ps, fF); macros last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Bar cells
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which swaps to SDFH after the floorplan.
set_dont_use $::env(DONT_USE_CELLS)
# Give each constant port its own tie cell, so that scan stitching can free scan_out.
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Read sources
read_rtl -top $top $::env(RTL_FILES)

# Name cells by their path
set_flatten_separator /

# Keep registers
# Registers keep their names and polarity so that scan, the register checks and
# the equivalence proof can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Keep named nets
# An ECO's synthesis keeps the nets where its new logic starts, so that the logic
# between them and the registers can be taken into the routed database.
if {[info exists ::env(SYNTH_KEEP_NETS)] && $::env(SYNTH_KEEP_NETS) ne ""} {
    set_dont_touch [get_nets $::env(SYNTH_KEEP_NETS)]
}

# Build
# A speed grade may ask for more effort, which the released block leaves at the default.
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize -stages $out_dir/stages {*}$effort

# Write results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist -flat $out_dir/$top.v
