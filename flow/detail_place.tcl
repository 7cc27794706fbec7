# Detailed placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 5_scan_stitch
read_sdc $::env(FUNC_SDC)
set_wire_values

# Hold back room on the accumulate
# The partial-sum write ports must keep slack for the saturating late change, so the
# repair sees their clock pins with that much more setup uncertainty. This stays in the
# flow and never enters the constraint files.
set accumulate_clock_pins [get_pins -hierarchical u_psum/*/u_macro/wclk]
set_clock_uncertainty -setup [expr {$setup_uncertainty + $accumulate_margin}] $accumulate_clock_pins

# Legalize
detailed_placement
estimate_parasitics -placement

# Repair setup
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

# Report timing at the slow corner
estimate_parasitics -placement
puts "accumulate paths, with $accumulate_margin ps held back"
report_checks -path_delay max -to [get_pins -hierarchical u_psum/*/u_macro/wdata_in*] -corner slow -format end -group_path_count 5

unset_clock_uncertainty -setup $accumulate_clock_pins
puts "all paths"
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -format summary -corner slow
report_checks -path_delay max -corner slow -fields {capacitance slew fanout} > $layout_dir/6_detail_place_worst.rpt

write_stage 6_detail_place
