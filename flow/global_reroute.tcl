# Global route again
# The global route stage's update reroutes only the nets that the repairs touched,
# around the congestion, in a few passes, and can leave a track over on an edge where
# the repairs' cells crowd a channel beside a macro. Where its congestion table shows
# that, this stage routes every net once more from the repaired placement, as the first
# route was, with the same adjustments and congestion iterations. Its table is then the
# last one, and detailed routing starts from its routes.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
read_stage 8_global_route
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file $layout_dir/8_congestion_rerouted.rpt -verbose

# Report timing
estimate_parasitics -global_routing
report_corner_timing "global route again"
report_checks -path_delay max -corner slow -fields {capacitance slew fanout} > $layout_dir/8_global_route_worst.rpt
report_checks -path_delay min -corner fast -fields {capacitance slew fanout} >> $layout_dir/8_global_route_worst.rpt

write_stage 8_global_route
