# Detailed route

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
read_stage 8_global_route
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]

# Keep vias off the macro pin edges
# The register files have a pin on every third M4 track, close beside their supply
# straps. A V4 dropped onto such a pin leaves its M4 enclosure too near the strap or the
# obstruction, so the pins are entered along M4 from the channel instead. The strips are
# removed again once the route stands.
lassign $macro_pin_via_keepout outside inside
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set pin_x [lindex [[lindex [$inst getITerms] 0] getAvgXY] 1]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x1 [expr {[$box xMin] - round($outside * $dbu)}]
        set x2 [expr {[$box xMin] + round($inside * $dbu)}]
    } else {
        set x1 [expr {[$box xMax] - round($inside * $dbu)}]
        set x2 [expr {[$box xMax] + round($outside * $dbu)}]
    }
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer V4] $x1 [$box yMin] $x2 [$box yMax]]
}
puts "[llength $keepouts] V4 keep-out strips along the macro pin edges"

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
