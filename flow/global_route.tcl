# Global route

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
read_stage 7_clock_tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_values

# Route the nets
# M8 and M9 carry only the power grid, so signals and clocks stay on M7 and below. The
# router stops with an error on any overflow that it cannot clear, so a written stage
# has none.
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file $layout_dir/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing "global route"

# Repair on the routes
set accumulate_clock_pins [get_pins -hierarchical u_psum/*/u_macro/wclk]
set_clock_uncertainty -setup [expr {$setup_uncertainty + $accumulate_margin}] $accumulate_clock_pins
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
report_macro_hold_buffers "global route"

# Repair slew and load, scan enable included
# The timer gives no slew on a net that case analysis holds constant, so the scan enable
# tree is freed for this repair. Sign-off checks its slew in both modes.
set scan_enable [get_ports $scan_enable_port]
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable
set buffered_ports [buffer_bare_ports]
puts "buffered [llength $buffered_ports] ports again: $buffered_ports"
detailed_placement

# Mend hold where the later moves broke it
# The slew repair and the legalizer move and size cells after the hold repair, and can
# take back part of its padding, most at port registers whose clock arrives late. Only
# the endpoints that miss hold are padded again, since padding them all to the margin
# costs setup.
unset_dont_use $hold_delay_cells
repair_missed_hold $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
# The update prints its congestion table by layer: this route, not the first one, is the
# one detailed routing starts from. Its report file keeps the first route's markers when
# the update adds none, so the table in the log is what tells its overflow.
global_route -end_incremental -congestion_report_file $layout_dir/8_congestion_repaired.rpt -verbose
unset_clock_uncertainty -setup $accumulate_clock_pins

# Report timing
estimate_parasitics -global_routing
report_corner_timing "global route repaired"
report_checks -path_delay max -corner slow -fields {capacitance slew fanout} > $layout_dir/8_global_route_worst.rpt
report_checks -path_delay min -corner fast -fields {capacitance slew fanout} >> $layout_dir/8_global_route_worst.rpt

write_stage 8_global_route
