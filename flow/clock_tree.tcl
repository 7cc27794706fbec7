# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] .. scripts clock_arrival.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]
read_stage 6_detail_place
read_sdc $::env(FUNC_SDC)
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scenes {slow fast}

# Lift the SRAM clock gates
# Each SRAM clock pin has a clock gate of its own. The tree builder would put the gates on
# a tree of their own, so they go back onto the register tree once it stands, each
# through a delay cell and a driver that stays on its macro's pin.
set macro_pins [dict create]
set macro_root ""
foreach iterm [macro_clock_iterms $block $macro_clock_pin_names] {
    set net [$iterm getNet]
    set gate ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set gate [$other getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "SRAM clock pin [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] has no clock gate of its own"
    }
    if {[llength [$net getITerms]] != 2} {
        error "clock gate [plain_name $gate] drives more than its SRAM pin"
    }
    set gate_clock [[$gate findITerm CLK] getNet]
    if {$macro_root eq ""} {
        set macro_root [$gate_clock getName]
    } elseif {[$gate_clock getName] ne $macro_root} {
        error "SRAM clock gates lie on both $macro_root and [$gate_clock getName]"
    }
    dict set macro_pins $gate $iterm
    [$gate findITerm CLK] disconnect
}
puts "lifted [dict size $macro_pins] SRAM clock gates off $macro_root"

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
# Every net behind a tree buffer is a tap, but for the root buffer's own net. That net
# runs from the clock port at the die's south edge, under the macro wall, and a hang
# from it would stand on the macros. Nets behind the other clock gates are not taps,
# because their registers stop with their units.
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
        dict set parent [$output getNet] $net
        lappend queue [$output getNet]
        if {[$net getName] eq $macro_root} {
            continue
        }
        set points [lmap term [[$output getNet] getITerms] {lrange [$term getAvgXY] 1 2}]
        lappend taps [list [$output getNet] $points]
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
proc lead_middle {macro_pin} {
    lassign [lead_window [get_full_name $macro_pin]] low high
    expr {($low + $high) / 2.0}
}
proc lead_cost {leads middle} {
    tcl::mathfunc::max {*}[lmap lead $leads {expr {abs($lead - $middle)}}]
}
proc measure_lead {macro_pin} {
    global scenes register_mean
    set leads [lmap scene $scenes {expr {$register_mean($scene) - [clock_arrival $macro_pin $scene]}}]
    list [lead_cost $leads [lead_middle $macro_pin]] {*}$leads
}

# Set the tap, the gate and the delay cells of a macro
# The hang runs from the tap through the gate and the delay cells to the driver. The
# gate stands at the point of the tap nearest the driver and the delay cells along the
# way, so that each cell drives an equal share of the wire, as the tree's own buffers
# do. A hang whose wire is driven from the tap alone is mostly wire delay, which scales
# less from SS to FF than the registers' tree and leaves the lead 15 ps apart at the two
# corners.
proc hang_macro {chain net cells} {
    global hang_driver
    set input [[lindex $chain 0] findITerm CLK]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
    foreach inst $chain cell $cells {
        if {[[$inst getMaster] getName] ne $cell} {
            $inst swapMaster [[ord::get_db] findMaster $cell]
        }
    }
    lassign [dict get $hang_driver [lindex $chain 0]] driver_x driver_y
    set head {}
    foreach iterm [$net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {![llength $head] || $distance < [lindex $head 2]} {
            set head [list $x $y $distance]
        }
    }
    lassign $head head_x head_y
    set count [llength $chain]
    foreach inst $chain index [lsearch -all $chain *] {
        set x [expr {round($head_x + double($index) / $count * ($driver_x - $head_x))}]
        set y [expr {round($head_y + double($index) / $count * ($driver_y - $head_y))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# List the choices of delay cells for a hang
# The order of the cells in a hang makes little difference, so each set is listed once.
proc delay_choices {cells stages} {
    if {$stages == 0} {
        return [list {}]
    }
    set choices {}
    foreach cell $cells index [lsearch -all $cells *] {
        foreach rest [delay_choices [lrange $cells $index end] [expr {$stages - 1}]] {
            lappend choices [list $cell {*}$rest]
        }
    }
    return $choices
}

# Search taps, gates and delay cells for one macro
# Each edit of the netlist retimes the design, so not every choice is tried. The taps
# are timed with the fastest cells, and the other cells are taken to be slower by what
# they measured on the first macro. The best few choices by that are then timed. The
# gate's threshold flavour sets how its delay scales from SS to FF, which moves the
# lead at one corner against the other. A hang without delay cells that the other gates
# leave under its window, less the guard, is searched again with the strong gates,
# which drive its wire to the driver faster. Their larger clock pins load the tap, and
# so the register tree, which is why no other hang takes one.
proc tune_macro {chain macro_pin candidates} {
    global macro_clock_delay_cells macro_clock_gate_cells macro_clock_strong_gate_cells macro_clock_wire_price cell_delay
    global scenes registers register_mean macro_clock_lead_guard
    foreach scene $scenes {
        set register_mean($scene) [mean [dict values [pin_arrivals $registers $scene]]]
    }
    set fastest [lindex $macro_clock_delay_cells 0]
    set fastest_gate [lindex $macro_clock_gate_cells 0]
    set stages [expr {[llength $chain] - 1}]
    set tap [[[lindex $chain 0] findITerm CLK] getNet]
    set current [list $tap [lmap cell $chain {[$cell getMaster] getName}] {*}[measure_lead $macro_pin]]
    set tried {}
    foreach item $candidates {
        lassign $item net distance
        hang_macro $chain $net [list $fastest_gate {*}[lrepeat $stages $fastest]]
        lappend tried [list $net $distance {*}[lrange [measure_lead $macro_pin] 1 end]]
    }
    set middle [lead_middle $macro_pin]
    lassign [lead_window [get_full_name $macro_pin]] lead_low lead_high
    set best $current
    set gate_sets [list $macro_clock_gate_cells]
    if {$stages == 0} {
        lappend gate_sets $macro_clock_strong_gate_cells
    }
    foreach gates $gate_sets {
        if {$gates eq $macro_clock_strong_gate_cells &&
            min([lindex $best 3], [lindex $best 4]) >= $lead_low + $macro_clock_lead_guard} {
            break
        }
        set predicted {}
        foreach item $tried {
            lassign $item net distance
            foreach gate $gates {
                foreach delays [delay_choices $macro_clock_delay_cells $stages] {
                    set cells [list $gate {*}$delays]
                    set leads [lmap lead [lrange $item 2 end] scene $scenes {
                        expr {$lead - [tcl::mathop::+ {*}[lmap cell $cells {dict get $cell_delay $cell $scene}]]}
                    }]
                    lappend predicted [list $net $cells [expr {[lead_cost $leads $middle] + $macro_clock_wire_price * $distance}]]
                }
            }
        }
        foreach item [lrange [lsort -real -index 2 $predicted] 0 11] {
            lassign $item net cells
            hang_macro $chain $net $cells
            set result [list $net $cells {*}[measure_lead $macro_pin]]
            if {[lindex $result 2] < [lindex $best 2]} {
                set best $result
            }
        }
    }
    hang_macro $chain {*}[lrange $best 0 1]
    puts [format "tuned %s: lead %.1f ps at SS, %.1f ps at FF (was %.1f, %.1f)" [get_full_name $macro_pin] \
        {*}[lrange $best 3 4] {*}[lrange $current 3 4]]
    return $best
}

# Hang the macros on the tree
# Each driver stands at the height of its pin, clear of the pin edge. The taps tried
# are the nearest and the parents of the two nearest, within reach, so a macro far
# down the tree can still reach an early enough tap.
set macro_cells {}
set macro_search [dict create]
set hang_driver [dict create]
set reach [expr {$macro_clock_tap_reach * $dbu}]
set fastest [lindex $macro_clock_delay_cells 0]
dict for {gate iterm} $macro_pins {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set clearance [expr {round($macro_clock_pin_clearance * $dbu)}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $clearance}]
        set side -1
    } else {
        set x [expr {[$box xMax] + $clearance}]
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
    set name [string map {/ _ [ _ ] _ . _} [plain_name $inst]]_[[$iterm getMTerm] getName]
    set location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    set chain [sta::sta_to_db_inst [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [sta::db_to_sta_pin $iterm] \
        -buffer_name ${name}_clock -net_name ${name}_clock -location $location]]
    set stages 1
    foreach {pattern count} $macro_clock_delay_stages {
        if {[string match $pattern [plain_name $inst]]} {
            set stages $count
            break
        }
    }
    for {set stage 1} {$stage <= $stages} {incr stage} {
        lset location 0 [expr {[lindex $location 0] + $side * $macro_clock_buffer_gap}]
        set load_pins [list [sta::db_to_sta_pin [[lindex $chain 0] findITerm A]]]
        set chain [linsert $chain 0 [sta::sta_to_db_inst [insert_buffer -buffer_cell $fastest -load_pins $load_pins \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay -location $location]]]
    }
    lappend macro_cells {*}$chain

    # Hang the gate at the head
    [$gate findITerm CLK] connect [lindex $nearest 0]
    lappend macro_cells $gate
    dict set hang_driver $gate [lrange [[lindex $chain end] getLocation] 0 1]
    set chain [linsert [lrange $chain 0 end-1] 0 $gate]
    hang_macro $chain [lindex $nearest 0] [lmap cell $chain {[$cell getMaster] getName}]
    set macro_pin [sta::db_to_sta_pin $iterm]
    dict set macro_search $gate [list $chain $macro_pin $candidates]

    # Measure the gates and delay cells once
    # Each is timed in the first hang with delay cells against the fastest of its kind.
    if {![info exists cell_delay] && $stages > 0} {
        set cell_delay [dict create]
        set fastest_gate [lindex $macro_clock_gate_cells 0]
        foreach {kind cells} [list gate $macro_clock_gate_cells delay $macro_clock_delay_cells] {
            foreach cell $cells {
                if {$kind eq "gate"} {
                    hang_macro $chain [lindex $nearest 0] [list $cell {*}[lrepeat $stages $fastest]]
                } else {
                    hang_macro $chain [lindex $nearest 0] [list $fastest_gate $cell {*}[lrepeat [expr {$stages - 1}] $fastest]]
                }
                set leads [lrange [measure_lead $macro_pin] 1 end]
                if {$cell eq [lindex $cells 0]} {
                    set fastest_leads $leads
                }
                foreach scene $scenes lead $leads fastest_lead $fastest_leads {
                    dict set cell_delay $cell $scene [expr {$fastest_lead - $lead}]
                }
            }
        }
        puts "gates and delay cells, ps slower than $fastest_gate and $fastest at SS and FF:"
        dict for {cell delays} $cell_delay {
            puts [format "  %-22s %6.1f %6.1f" $cell {*}[dict values $delays]]
        }
    }

    # Measure the strong gates once
    # They drive the wire of a hang without delay cells, so each is timed in the first
    # such hang against the fastest gate.
    if {$stages == 0 && [info exists cell_delay] && ![dict exists $cell_delay [lindex $macro_clock_strong_gate_cells 0]]} {
        set fastest_gate [lindex $macro_clock_gate_cells 0]
        hang_macro $chain [lindex $nearest 0] [list $fastest_gate]
        set fastest_leads [lrange [measure_lead $macro_pin] 1 end]
        foreach cell $macro_clock_strong_gate_cells {
            hang_macro $chain [lindex $nearest 0] [list $cell]
            foreach scene $scenes lead [lrange [measure_lead $macro_pin] 1 end] fastest_lead $fastest_leads {
                dict set cell_delay $cell $scene [expr {$fastest_lead - $lead}]
            }
        }
        puts "strong gates, ps slower than $fastest_gate at SS and FF in a hang without delay cells:"
        foreach cell $macro_clock_strong_gate_cells {
            puts [format "  %-26s %6.1f %6.1f" $cell {*}[dict values [dict get $cell_delay $cell]]]
        }
    }
    tune_macro $chain $macro_pin $candidates
}

# Tune again where a later macro moved the lead
# Macros share taps, so every lead is measured again once all hang, and a macro that
# left the window, less a guard for the repairs and routing to come, is searched again.
# A search moves the leads of the macros on the same tap, so the rounds go on until
# one leaves every macro where it was, five at most.
proc tune_rounds {} {
    global scenes registers register_mean macro_search macro_clock_lead_guard
    for {set round 1} {$round <= 5} {incr round} {
        foreach scene $scenes {
            set register_mean($scene) [mean [dict values [pin_arrivals $registers $scene]]]
        }
        set retuned 0
        dict for {inst search} $macro_search {
            lassign $search chain macro_pin candidates
            lassign [measure_lead $macro_pin] cost slow fast
            lassign [lead_window [get_full_name $macro_pin]] lead_low lead_high
            if {min($slow, $fast) < $lead_low + $macro_clock_lead_guard || max($slow, $fast) > $lead_high - $macro_clock_lead_guard} {
                set before [lmap cell $chain {[$cell getMaster] getName}]
                lappend before [[[lindex $chain 0] findITerm CLK] getNet]
                tune_macro $chain $macro_pin $candidates
                set after [lmap cell $chain {[$cell getMaster] getName}]
                lappend after [[[lindex $chain 0] findITerm CLK] getNet]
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
}
tune_rounds

# Drop a delay stage where the window is out of reach
# A hang that still leads by less than the window, less the guard, has not reached it
# from the earliest tap with the fastest cells, so it gives up a delay cell and is
# searched again, with the strong gates too once none is left. The guard is what the
# repairs and routing may still move a lead. A dropped cell moves the load on the
# hang's tap, so the rounds then run again.
proc drop_delay_stage {chain} {
    global macro_cells
    set cell [lindex $chain end]
    set input [[$cell findITerm A] getNet]
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    set index [lsearch -exact $macro_cells $cell]
    set macro_cells [lreplace $macro_cells $index $index]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    lrange $chain 0 end-1
}
foreach scene $scenes {
    set register_mean($scene) [mean [dict values [pin_arrivals $registers $scene]]]
}
set dropped 0
dict for {inst search} $macro_search {
    lassign $search chain macro_pin candidates
    lassign [lead_window [get_full_name $macro_pin]] lead_low lead_high
    lassign [measure_lead $macro_pin] cost slow fast
    while {min($slow, $fast) < $lead_low - $macro_clock_lead_guard && [llength $chain] > 1} {
        set chain [drop_delay_stage $chain]
        puts "dropped a delay cell of [get_full_name $macro_pin], [expr {[llength $chain] - 1}] left"
        dict set macro_search $inst [list $chain $macro_pin $candidates]
        tune_macro $chain $macro_pin $candidates
        lassign [measure_lead $macro_pin] cost slow fast
        incr dropped
    }
}
if {$dropped} {
    tune_rounds
}

# Report the leads
foreach scene $scenes {
    set register_mean($scene) [mean [dict values [pin_arrivals $registers $scene]]]
}
puts [format "%-36s %-20s %-60s %8s %8s" "macro pin" tap "gate and delay cells" "lead SS" "lead FF"]
dict for {inst search} $macro_search {
    lassign $search chain macro_pin
    lassign [measure_lead $macro_pin] cost slow fast
    set tap [[[lindex $chain 0] findITerm CLK] getNet]
    set cells [lmap cell $chain {[$cell getMaster] getName}]
    puts [format "%-36s %-20s %-60s %8.1f %8.1f" [get_full_name $macro_pin] [$tap getName] $cells $slow $fast]
}
set_dont_touch [lmap cell $macro_cells {sta::db_to_sta_inst $cell}]

# Time against the tree
# The port delays take the mean register arrival as their reference once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Restitch the scan chains
# The chains were cut at placement, before the tree existed. Each is ordered again by
# its flops' clock arrivals, so that no shift hop needs hold padding, before any repair.
restitch_scan_chains

# Hold back room on the accumulate
set accumulate_clock_pins [get_pins -hierarchical u_psum/*/u_macro/wclk]
set_clock_uncertainty -setup [expr {$setup_uncertainty + $accumulate_margin}] $accumulate_clock_pins

# Repair setup and hold
# Both corners are loaded, so hold is repaired at SS and FF together.
repair_timing -setup -setup_margin $setup_margin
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

# Report the SRAM gate enables
# Each gate's clock leads its macro's pin by the hang, so the enables have that much
# less time than they had at the macros.
set gate_enables [lmap gate [dict keys $macro_pins] {sta::db_to_sta_pin [$gate findITerm ENA]}]
report_checks -path_delay max -corner slow -to $gate_enables -format end -group_path_count [llength $gate_enables]
report_checks -path_delay max -corner slow -to $gate_enables -fields {capacitance slew fanout} >> $layout_dir/7_clock_tree_worst.rpt

write_stage 7_clock_tree
