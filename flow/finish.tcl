# Finish

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
source [file join [file dirname [info script]] .. scripts clock_arrival.tcl]
read_stage 9_detail_route
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Fill the rows
# Decaps go where they fit, fillers close the rest.
filler_placement $filler_cells
global_connect
check_placement

# Check the route with the fill in place
write_route_markers $layout_dir/10_finish_drc.rpt
set route_markers [report_route_markers $layout_dir/10_finish_drc.rpt "with fill"]
if {$route_markers} {
    error "the filled layout has $route_markers router violations"
}

# Write the layout
# The database and DEF go out before extraction, which would drop the router's patches.
write_stage 10_finish
write_db $layout_dir/final.odb
write_def $layout_dir/final.def

# Count cells and area
# Taps, fillers and decaps are counted apart from the logic.
set counts [dict create cells 0 macros 0 physical 0]
set areas [dict create cells 0.0 macros 0.0 physical 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set kind physical
    } else {
        set kind cells
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
foreach kind {cells macros physical} {
    puts [format "%s: %d, %.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}

report_macro_hold_buffers "final"

# Extract and time
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $layout_dir/final.spef
foreach scene {slow fast} {
    read_spef -corner $scene $layout_dir/final.spef
}

# Trim the SRAM clock leads
# The leads move by a few ps from the placement estimate to the routed wires. Where one
# left the window, less a guard, the cells of its hang take other threshold flavours of
# the same drive. Those have the same footprint and pins, so the routing stands, and the
# combination that centres the lead at both corners is kept.
foreach clock [all_clocks] {
    if {[get_name $clock] eq "clk"} {
        break
    }
}
set registers [register_clock_pins $clock]
foreach scene {slow fast} {
    set register_mean($scene) [mean [dict values [pin_arrivals $registers $scene]]]
}
proc trimmed_leads {pin} {
    global register_mean
    lmap scene {slow fast} {expr {$register_mean($scene) - [clock_arrival $pin $scene]}}
}
proc flavour_choices {cells} {
    if {![llength $cells]} {
        return [list {}]
    }
    set choices {}
    regexp {^(.*_ASAP7_75t_)[A-Z]+$} [[[lindex $cells 0] getMaster] getName] -> base
    foreach flavour {SL L R} {
        foreach rest [flavour_choices [lrange $cells 1 end]] {
            lappend choices [list ${base}$flavour {*}$rest]
        }
    }
    return $choices
}
set trimmed 0
foreach iterm [macro_clock_iterms $block $macro_clock_pin_names] {
    set pin [sta::db_to_sta_pin $iterm]
    set hang {}
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|ICG)} [[$driver getMaster] getName]]} {
            break
        }
        set hang [linsert $hang 0 $driver]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set leads [trimmed_leads $pin]
    lassign [lead_window [get_full_name $pin]] lead_low lead_high
    set lead_middle [expr {($lead_low + $lead_high) / 2.0}]
    if {[tcl::mathfunc::min {*}$leads] >= $lead_low + $macro_clock_trim_guard && [tcl::mathfunc::max {*}$leads] <= $lead_high - $macro_clock_trim_guard} {
        continue
    }
    foreach cell $hang {
        $cell setDoNotTouch 0
    }
    set current [lmap cell $hang {[$cell getMaster] getName}]
    set best [list $current [tcl::mathfunc::max {*}[lmap lead $leads {expr {abs($lead - $lead_middle)}}]] $leads]
    foreach choice [flavour_choices $hang] {
        foreach cell $hang master $choice {
            $cell swapMaster [[ord::get_db] findMaster $master]
        }
        set trial [trimmed_leads $pin]
        set cost [tcl::mathfunc::max {*}[lmap lead $trial {expr {abs($lead - $lead_middle)}}]]
        if {$cost < [lindex $best 1]} {
            set best [list $choice $cost $trial]
        }
    }
    foreach cell $hang master [lindex $best 0] {
        $cell swapMaster [[ord::get_db] findMaster $master]
        $cell setDoNotTouch 1
    }
    puts [format "trimmed %s: lead %.1f and %.1f ps at SS and FF, was %.1f and %.1f (%s)" [get_full_name $pin] \
        {*}[lindex $best 2] {*}$leads [lindex $best 0]]
    incr trimmed
}
puts "trimmed $trimmed SRAM clock hangs"
if {$trimmed} {
    write_stage 10_finish
    write_db $layout_dir/final.odb
    write_def $layout_dir/final.def
}
report_corner_timing "routed"
set accumulate_pins [get_pins -hierarchical u_psum/*/u_macro/wdata_in*]
set accumulate_slack [tcl::mathfunc::min {*}[lmap pin $accumulate_pins {get_property $pin slack_max}]]
puts [format "routed: accumulate worst %.2f ps, %.2f ps with %s ps held back" \
    $accumulate_slack [expr {$accumulate_slack - $accumulate_margin}] $accumulate_margin]
report_clock_skew -corner slow
report_clock_skew -corner fast
report_checks -path_delay max -corner slow -fields {capacitance slew fanout} > $layout_dir/10_finish_worst.rpt
report_checks -path_delay min -corner slow -fields {capacitance slew fanout} >> $layout_dir/10_finish_worst.rpt
report_checks -path_delay min -corner fast -fields {capacitance slew fanout} >> $layout_dir/10_finish_worst.rpt

# Report the limits
# The scan enable is freed from case analysis, as sign-off reads its slew in both modes.
unset_case_analysis [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -violators > $layout_dir/10_finish_limits.rpt
set limits [open $layout_dir/10_finish_limits.rpt]
set violations [regexp -all {VIOLATED} [read $limits]]
close $limits
puts "routed: $violations slew and capacitance violations"
