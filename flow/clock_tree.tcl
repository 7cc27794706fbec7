# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] .. scripts clock_arrival.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
read_stage 6_detail_place
read_sdc $::env(FUNC_SDC)
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scenes {slow fast}

# Lift the SRAM clock pins
# The tree builder would put the macros on a tree of their own. They go back onto the
# register tree once it stands, each macro through a driver and two delay cells.
set macro_pins [dict create]
set macro_root ""
foreach iterm [macro_clock_iterms $block $macro_clock_pin_names] {
    set net [$iterm getNet]
    if {$macro_root eq ""} {
        set macro_root [$net getName]
    } elseif {[$net getName] ne $macro_root} {
        error "SRAM clock pins lie on both $macro_root and [$net getName]"
    }
    dict lappend macro_pins [$iterm getInst] $iterm
    $iterm disconnect
}
puts "lifted [llength [concat {*}[dict values $macro_pins]]] SRAM clock pins off $macro_root"

# Build the trees
build_clock_trees $clock_buffers $clock_root_buffer $clock_max_skew

# Buffer a clock that got no tree
# The tree builder may leave a clock of a few registers on its port net, which counts
# as no tree at sign-off.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        set direct 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isSequential]} {
                incr direct
            }
        }
        if {$direct} {
            puts "[get_name $clock] drives $direct registers straight from its port; buffering it"
            insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$net getName]] \
                -buffer_name [get_name $clock]_root -net_name [get_name $clock]_root
        }
    }
}

# Buffer the ports
set buffered_ports [buffer_bare_ports]
puts "buffered [llength $buffered_ports] ports: $buffered_ports"
estimate_parasitics -placement

# Collect the taps of the register tree
# Every net behind a tree buffer is a tap; nets behind clock gates are not, because
# the SRAM clocks are never gated.
set taps {}
set parent [dict create]
set queue [list [$block findNet $macro_root]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                break
            }
        }
        set points [lmap term [[$output getNet] getITerms] {lrange [$term getAvgXY] 1 2}]
        lappend taps [list [$output getNet] $points]
        dict set parent [$output getNet] $net
        lappend queue [$output getNet]
    }
}
puts "[llength $taps] taps on the tree of $macro_root"

# Measure the register tree
foreach clock [all_clocks] {
    if {$macro_root in [lmap source [get_property $clock sources] {get_full_name $source}]} {
        break
    }
}
set registers [register_clock_pins $clock]
foreach scene $scenes {
    set register_mean($scene) [mean [dict values [pin_arrivals $registers $scene]]]
}

# Time the lead of a macro at both corners
# The cost is how far the lead strays from the middle of the window at the worse corner.
# Parasitics follow each edit, so no new estimate is needed between tries.
set lead_middle [expr {([lindex $macro_clock_lead 0] + [lindex $macro_clock_lead 1]) / 2.0}]
proc lead_cost {leads} {
    global lead_middle
    tcl::mathfunc::max {*}[lmap lead $leads {expr {abs($lead - $lead_middle)}}]
}
proc measure_lead {macro_pin} {
    global scenes register_mean
    set leads [lmap scene $scenes {expr {$register_mean($scene) - [clock_arrival $macro_pin $scene]}}]
    list [lead_cost $leads] {*}$leads
}

# Set the tap and the delay cells of a macro
# The chain runs from the tap through the first delay cell and the second to the driver.
proc hang_macro {chain net cells} {
    set input [[lindex $chain 0] findITerm A]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
    foreach inst $chain cell $cells {
        if {[[$inst getMaster] getName] ne $cell} {
            $inst swapMaster [[ord::get_db] findMaster $cell]
        }
    }
}

# Search taps and delay cells for one macro
# Each edit of the netlist retimes the design, so not every choice is tried. The taps
# are timed with the fastest cells, and the other cells are taken to be slower by what
# they measured on the first macro. The best few choices by that are then timed.
proc tune_macro {chain macro_pin candidates} {
    global macro_clock_delay_cells macro_clock_wire_price cell_delay scenes registers register_mean
    foreach scene $scenes {
        set register_mean($scene) [mean [dict values [pin_arrivals $registers $scene]]]
    }
    set fastest [lindex $macro_clock_delay_cells 0]
    set tap [[[lindex $chain 0] findITerm A] getNet]
    set current [list $tap [lmap cell $chain {[$cell getMaster] getName}] {*}[measure_lead $macro_pin]]
    set tried {}
    foreach item $candidates {
        lassign $item net distance
        hang_macro $chain $net [list $fastest $fastest]
        lappend tried [list $net $distance {*}[lrange [measure_lead $macro_pin] 1 end]]
    }
    set predicted {}
    foreach item $tried {
        lassign $item net distance
        foreach first $macro_clock_delay_cells index [lsearch -all $macro_clock_delay_cells *] {
            foreach second [lrange $macro_clock_delay_cells $index end] {
                set leads [lmap lead [lrange $item 2 end] scene $scenes {
                    expr {$lead - [dict get $cell_delay $first $scene] - [dict get $cell_delay $second $scene]}
                }]
                lappend predicted [list $net [list $first $second] [expr {[lead_cost $leads] + $macro_clock_wire_price * $distance}]]
            }
        }
    }
    set best $current
    foreach item [lrange [lsort -real -index 2 $predicted] 0 7] {
        lassign $item net cells
        hang_macro $chain $net $cells
        set result [list $net $cells {*}[measure_lead $macro_pin]]
        if {[lindex $result 2] < [lindex $best 2]} {
            set best $result
        }
    }
    hang_macro $chain {*}[lrange $best 0 1]
    puts [format "tuned %s: lead %.1f ps at SS, %.1f ps at FF (was %.1f, %.1f)" [get_full_name $macro_pin] \
        {*}[lrange $best 3 4] {*}[lrange $current 3 4]]
    return $best
}

# Hang the macros on the tree
# Each macro gets a driver just outside its pin edge, in the channel, and two delay cells
# beside it. The taps tried are the nearest and the parents of the two nearest, within
# reach, so a macro far down the tree can still reach an early enough tap.
set macro_cells {}
set macro_search [dict create]
set reach [expr {$macro_clock_tap_reach * $dbu}]
set fastest [lindex $macro_clock_delay_cells 0]
dict for {inst iterms} $macro_pins {
    set box [$inst getBBox]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set gap [expr {round($macro_clock_buffer_gap * $dbu)}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $gap}]
        set side -1
    } else {
        set x [expr {[$box xMax] + $gap}]
        set side 1
    }
    set ranked {}
    foreach tap $taps {
        lassign $tap net points
        set distance [tcl::mathfunc::min {*}[lmap point $points {
            expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $pin_y)}
        }]]
        lappend ranked [list $net $distance]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set nearest [lmap item [lrange $ranked 0 [expr {$macro_clock_tap_count - 1}]] {lindex $item 0}]
    set candidates $nearest
    foreach net [lrange $nearest 0 1] {
        while {[dict exists $parent $net]} {
            set net [dict get $parent $net]
            if {$net ni $candidates} {
                lappend candidates $net
            }
        }
    }
    set distances [dict create {*}[concat {*}$ranked]]
    set candidates [lmap net $candidates {
        if {![dict exists $distances $net] || [dict get $distances $net] > $reach} {
            continue
        }
        list $net [expr {double([dict get $distances $net]) / $dbu}]
    }]
    if {![llength $candidates]} {
        set candidates [list [list [lindex $nearest 0] 0.0]]
    }

    # Insert the driver and the delay cells
    foreach iterm $iterms {
        $iterm connect [lindex $nearest 0]
    }
    set name [string map {/ _ [ _ ] _ . _} [plain_name $inst]]
    set location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    set load_pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}]
    set chain [sta::sta_to_db_inst [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $load_pins \
        -buffer_name ${name}_clock -net_name ${name}_clock -location $location]]
    foreach stage {1 2} {
        lset location 0 [expr {[lindex $location 0] + $side * $macro_clock_buffer_gap}]
        set load_pins [list [sta::db_to_sta_pin [[lindex $chain 0] findITerm A]]]
        set chain [linsert $chain 0 [sta::sta_to_db_inst [insert_buffer -buffer_cell $fastest -load_pins $load_pins \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay -location $location]]]
    }
    lappend macro_cells {*}$chain
    set chain [lrange $chain 0 1]
    set macro_pin [sta::db_to_sta_pin [lindex $iterms 0]]
    dict set macro_search $inst [list $chain $macro_pin $candidates]

    # Measure the delay cells once
    if {![info exists cell_delay]} {
        set cell_delay [dict create]
        foreach cell $macro_clock_delay_cells {
            hang_macro $chain [lindex $nearest 0] [list $cell $fastest]
            set leads [lrange [measure_lead $macro_pin] 1 end]
            if {![dict size $cell_delay]} {
                set fastest_leads $leads
            }
            foreach scene $scenes lead $leads fastest_lead $fastest_leads {
                dict set cell_delay $cell $scene [expr {$fastest_lead - $lead}]
            }
        }
        puts "delay cells, ps slower than $fastest at SS and FF:"
        dict for {cell delays} $cell_delay {
            puts [format "  %-22s %6.1f %6.1f" $cell {*}[dict values $delays]]
        }
    }
    tune_macro $chain $macro_pin $candidates
}

# Tune again where a later macro moved the lead
# Macros share taps, so every lead is measured again once all hang, and a macro that
# left the window, less a guard for the repairs and routing to come, is searched again.
# A search moves the leads of the macros on the same tap, so the rounds go on until
# one leaves every macro where it was, three at most.
lassign $macro_clock_lead lead_low lead_high
for {set round 1} {$round <= 3} {incr round} {
    foreach scene $scenes {
        set register_mean($scene) [mean [dict values [pin_arrivals $registers $scene]]]
    }
    set retuned 0
    dict for {inst search} $macro_search {
        lassign $search chain macro_pin candidates
        lassign [measure_lead $macro_pin] cost slow fast
        if {min($slow, $fast) < $lead_low + $macro_clock_lead_guard || max($slow, $fast) > $lead_high - $macro_clock_lead_guard} {
            set before [lmap cell $chain {[$cell getMaster] getName}]
            lappend before [[[lindex $chain 0] findITerm A] getNet]
            tune_macro $chain $macro_pin $candidates
            set after [lmap cell $chain {[$cell getMaster] getName}]
            lappend after [[[lindex $chain 0] findITerm A] getNet]
            if {$after ne $before} {
                incr retuned
            }
        }
    }
    puts "round $round: $retuned macros hung anew"
    if {!$retuned} {
        break
    }
}

# Report the leads
foreach scene $scenes {
    set register_mean($scene) [mean [dict values [pin_arrivals $registers $scene]]]
}
puts [format "%-30s %-20s %-40s %8s %8s" macro tap "delay cells" "lead SS" "lead FF"]
dict for {inst search} $macro_search {
    lassign $search chain macro_pin
    lassign [measure_lead $macro_pin] cost slow fast
    set tap [[[lindex $chain 0] findITerm A] getNet]
    set cells [lmap cell $chain {[$cell getMaster] getName}]
    puts [format "%-30s %-20s %-40s %8.1f %8.1f" [plain_name $inst] [$tap getName] $cells $slow $fast]
}
set_dont_touch [lmap cell $macro_cells {sta::db_to_sta_inst $cell}]

# Time against the tree
# The port delays take the mean register arrival as their reference once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold back room on the accumulate
set accumulate_clock_pins [get_pins -hierarchical u_psum/*/u_macro/wclk]
set_clock_uncertainty -setup [expr {$setup_uncertainty + $accumulate_margin}] $accumulate_clock_pins

# Repair setup and hold
# Both corners are loaded, so hold is repaired at SS and FF together.
repair_timing -setup
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
report_macro_hold_buffers "clock tree"

# Buffer the ports again
# The setup repair takes out buffers that it finds of no use, port buffers among them.
set buffered_ports [buffer_bare_ports]
puts "buffered [llength $buffered_ports] ports again: $buffered_ports"

# Legalize
detailed_placement
optimize_mirroring
check_placement

# Report timing
estimate_parasitics -placement
unset_clock_uncertainty -setup $accumulate_clock_pins
report_clock_skew -corner slow
report_clock_skew -corner fast
report_corner_timing "clock tree"
report_checks -path_delay max -corner slow -fields {capacitance slew fanout} > $layout_dir/7_clock_tree_worst.rpt
report_checks -path_delay min -corner fast -fields {capacitance slew fanout} >> $layout_dir/7_clock_tree_worst.rpt

write_stage 7_clock_tree
