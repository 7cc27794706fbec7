# Saturating accumulate ECO, routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] macro_pins.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
read_stage eco_placed
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_values

set block [ord::get_db_block]
set accumulate_ends {u_psum/*/u_macro/wdata_in* u_output/sum_in*/D}

# Route the nets in detail
# The route stops after two optimization iterations. From the third on, the router
# reroutes frozen wires along the partial-sum pin edges as well, and there the
# violations grew from about 100 to 300 and more and never closed.
lassign [split $signal_layers -] bottom_layer top_layer
set keepouts [add_macro_pin_via_keepouts $block $macro_pin_via_keepout]
detailed_route -output_drc $layout_dir/eco_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 -droute_end_iter 2
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# Clean up the markers that the route leaves
# Where a route leaves markers, inside macro outlines too, the wires of the signal nets
# that they name are removed and those nets are routed once more, with the same two
# iterations. The passes stop after five, or when no marker is left.
proc marked_nets {report} {
    global block
    set marked [dict create]
    set markers [open $report]
    while {[gets $markers line] >= 0} {
        if {![regexp {srcs: (.*)} $line -> sources]} {
            continue
        }
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
                    dict set marked $name $net
                }
            }
        }
    }
    close $markers
    return $marked
}
# A cleanup pass has only a few nets to route, so it may run the router's further
# iterations, which the first route can't afford at the partial-sum pin edges.
set cleanup_iterations 8
set previous {}
set blocked_cuts {}
for {set pass 1} {$pass <= 5} {incr pass} {
    set closed_before [llength $blocked_cuts]
    write_route_markers $layout_dir/eco_route_pass$pass.rpt
    set marked [marked_nets $layout_dir/eco_route_pass$pass.rpt]
    puts "ECO route: [dict size $marked] nets named by markers before cleanup pass $pass"
    if {![dict size $marked]} {
        break
    }
    # Where a pass leaves the same nets marked, the router keeps placing the same cut.
    # Each cut marker of theirs is closed to the router by an obstruction 0.1 um wider
    # on every side for the rest of the passes.
    if {[lsort [dict keys $marked]] eq $previous} {
        set report [open $layout_dir/eco_route_pass$pass.rpt]
        set text [read $report]
        close $report
        set tech [ord::get_db_tech]
        set dbu [$block getDefUnits]
        foreach {match x1 y1 x2 y2 layer} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (V\d)} $text] {
            lassign [lmap value [list [expr {$x1 - 0.1}] [expr {$y1 - 0.1}] [expr {$x2 + 0.1}] [expr {$y2 + 0.1}]] {expr {round($value * $dbu)}}] bx1 by1 bx2 by2
            lappend blocked_cuts [odb::dbObstruction_create $block [$tech findLayer $layer] $bx1 $by1 $bx2 $by2]
            puts "ECO route: $layer closed at $x1 $y1 for the next pass"
        }
        if {[llength $blocked_cuts] == $closed_before} {
            break
        }
    }
    set previous [lsort [dict keys $marked]]
    foreach net [dict values $marked] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "ECO route: routing [$net getName] again"
    }
    set keepouts [add_macro_pin_via_keepouts $block $macro_pin_via_keepout]
    detailed_route -output_drc $layout_dir/eco_cleanup_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1 -droute_end_iter $cleanup_iterations
    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }
}
foreach cut $blocked_cuts {
    odb::dbObstruction_destroy $cut
}
write_route_markers $layout_dir/eco_route_cleaned.rpt
set left [marked_nets $layout_dir/eco_route_cleaned.rpt]
if {[dict size $left]} {
    error "the ECO route leaves markers on [dict size $left] nets: [dict keys $left]"
}

# Fill the rows and check the route
filler_placement $filler_cells
global_connect
check_placement
write_route_markers $layout_dir/eco_route_check.rpt
set route_markers [report_route_markers $layout_dir/eco_route_check.rpt "ECO"]
set faults [count_wiring_faults]
puts "wiring faults: $faults"
if {$route_markers || $faults} {
    error "the ECO route has $route_markers router violations and $faults wiring faults"
}

# Write the layout
write_db $layout_dir/final.odb
write_def $layout_dir/final.def

# Extract and time
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $layout_dir/final.spef
foreach scene {slow fast} {
    read_spef -corner $scene $layout_dir/final.spef
}
report_corner_timing "ECO routed"
foreach pattern $accumulate_ends {
    set pins [get_pins -hierarchical $pattern]
    set worst [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
    puts [format "ECO routed: %s worst setup %.2f ps at SS" $pattern $worst]
}
report_checks -path_delay max -corner slow -through [get_pins eco_*/*] \
    -fields {capacitance slew fanout} > $layout_dir/eco_worst.rpt
