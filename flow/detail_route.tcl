# Detailed route

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] macro_pins.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
read_stage 8_global_route
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_values

set block [ord::get_db_block]

# Keep vias off the macro pin edges
set keepouts [add_macro_pin_via_keepouts $block $macro_pin_via_keepout]

# Route the nets
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $layout_dir/9_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# Check the route
# The database is written before any extraction, which would drop the router's patches.
write_route_markers $layout_dir/9_route_check.rpt
set route_markers [report_route_markers $layout_dir/9_route_check.rpt "detailed route"]
set faults [count_wiring_faults]
puts "wiring faults: $faults"
if {$route_markers || $faults} {
    error "the route has $route_markers router violations and $faults wiring faults"
}

write_stage 9_detail_route
