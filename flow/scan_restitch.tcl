# Scan restitch

namespace eval scan_restitch {
    variable scenes {slow fast}
    variable scene_names {slow SS fast FF}
    variable edges {rise fall}
}

# Read the arrivals of the rising clock edge at a pin
# Returns the early and late arrival of a rising and of a falling transition, in ps,
# with an empty string where the pin has none.
proc scan_restitch::pin_arrivals {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
        error "scan restitch: no arrival of a rising clock edge at [get_full_name $pin] at $scene"
    }
    lmap value [list $rise_early $rise_late $fall_early $fall_late] {
        expr {$value eq "---" ? "" : $value}
    }
}

# List the scan inputs and scan outputs that a net reaches through buffers and inverters
# Every cell passed is noted, since the ones left driving nothing are removed later.
proc scan_restitch::reach {net} {
    variable passed
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set passed([$inst getName]) $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Follow one chain from its scan input port to its scan output port
proc scan_restitch::trace_chain {block chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "scan restitch: scan_in\[$chain\] is not connected"
    }
    set net [$input getNet]
    set members {}
    set seen [dict create]
    while {1} {
        set found [reach $net]
        if {[llength $found] != 1} {
            set names [lmap item $found {plain_name [lindex $item 1]}]
            error "scan restitch: chain $chain reaches [llength $found] scan inputs or ports after [llength $members] flops: $names"
        }
        lassign [lindex $found 0] kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                error "scan restitch: chain $chain ends at [$object getName]"
            }
            return $members
        }
        if {[dict exists $seen [$object getName]]} {
            error "scan restitch: chain $chain loops back to [plain_name $object]"
        }
        dict set seen [$object getName] 1
        lappend members $object
        set net [[$object findITerm QN] getNet]
    }
}

# List the clock drivers from the clock port down to a flop
# The walk goes up through buffers, inverters and clock gates. Each driver is named by
# its output pin, and the port by its own name.
proc scan_restitch::clock_path {iterm} {
    variable net_paths
    variable node_pin
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "scan restitch: [plain_name [$iterm getInst]] has no clock"
    }
    set key [$net getName]
    if {[info exists net_paths($key)]} {
        return $net_paths($key)
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set port [[lindex $bterms 0] getName]
        set node_pin($port) [get_ports $port]
        set net_paths($key) [list $port]
        return $net_paths($key)
    }
    set driver ""
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver $candidate
        }
    }
    if {$driver eq ""} {
        error "scan restitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set input [$inst findITerm A]
    } else {
        error "scan restitch: clock net [$net getName] is driven by $master"
    }
    set node [$inst getName]/[[$driver getMTerm] getName]
    set node_pin($node) [sta::db_to_sta_pin $driver]
    set net_paths($key) [concat [clock_path $input] [list $node]]
    return $net_paths($key)
}

# Tell crossing receivers
# A flop whose data cone reaches a flop of the other clock within four cells is the first
# stage of a crossing. This is the stitch's own rule, so a chain never ends on one.
proc scan_restitch::is_receiver {inst domain} {
    variable domain_of
    set queue [list [list [[$inst findITerm D] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth
        if {$net eq "NULL" || $depth > 4} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set source [$iterm getInst]
            if {[dict exists $domain_of [$source getName]]} {
                if {[dict get $domain_of [$source getName]] ne $domain} {
                    return 1
                }
            } elseif {![[$source getMaster] isBlock]} {
                foreach input [$source getITerms] {
                    if {[$input isInputSignal]} {
                        lappend queue [list [$input getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return 0
}

# Find the last clock driver that two flops share
proc scan_restitch::common_driver {first second} {
    variable path
    variable common
    set first_leaf [lindex $path($first) end]
    set second_leaf [lindex $path($second) end]
    if {$first_leaf eq $second_leaf} {
        return $first_leaf
    }
    if {![info exists common($first_leaf,$second_leaf)]} {
        set shared ""
        foreach node $path($first) other $path($second) {
            if {$node ne $other} {
                break
            }
            set shared $node
        }
        set common($first_leaf,$second_leaf) $shared
    }
    return $common($first_leaf,$second_leaf)
}

# Predict the hold slack of a hop beyond the margin, in ps
# The launch is the earliest data at the launching flop's QN, the capture the latest
# clock at the capturing flop plus its SI hold time, the uncertainty and the margin.
# The spread of early and late arrival at the last shared clock driver is given back,
# as the timer does for common path pessimism. The worst scene and edge counts.
# Returns that slack and a second one that charges the pessimism of the clock paths
# below the shared driver once more. The hold repair after global routing pads hops
# between far branches of the tree that the first slack passes by 10 to 30 ps.
proc scan_restitch::hop_slack {launching capturing} {
    variable scenes
    variable edges
    variable launch
    variable capture
    variable spread
    variable early
    variable late
    variable hops
    if {[info exists hops($launching,$capturing)]} {
        return $hops($launching,$capturing)
    }
    set node [common_driver $launching $capturing]
    set slack 1e30
    set robust 1e30
    foreach scene $scenes {
        set credit [expr {$node eq "" ? 0.0 : $spread($node,$scene)}]
        set pessimism [expr {max(0.0, ($late($launching,$scene) - $early($launching,$scene)
            + $late($capturing,$scene) - $early($capturing,$scene)) / 2.0 - $credit)}]
        foreach edge $edges {
            set value [expr {$launch($launching,$scene,$edge) + $credit - $capture($capturing,$scene,$edge)}]
            set slack [expr {min($slack, $value)}]
            set robust [expr {min($robust, $value - $pessimism)}]
        }
    }
    set hops($launching,$capturing) [list $slack $robust]
}

# Tell whether a hop meets one tier of the walk
# The tiers are, best first, the second slack with the guard in hand, the second slack
# with nothing in hand, and the rule alone.
proc scan_restitch::meets {launching capturing tier} {
    global scan_restitch_guard
    lassign [hop_slack $launching $capturing] slack robust
    switch -- $tier {
        0 {expr {$robust >= $scan_restitch_guard}}
        1 {expr {$robust >= 0.0}}
        default {expr {$slack >= 0.0}}
    }
}

# Give the lag and its allowance of a hop at one scene, in ps
proc scan_restitch::hop_lag {launching capturing scene} {
    variable edges
    variable launch
    variable early
    variable late
    variable hold
    variable spread
    variable uncertainty
    global hold_margin
    set node [common_driver $launching $capturing]
    set credit [expr {$node eq "" ? 0.0 : $spread($node,$scene)}]
    set lag [expr {$late($capturing,$scene) - $early($launching,$scene) - $credit}]
    set allowance 1e30
    foreach edge $edges {
        set value [expr {$launch($launching,$scene,$edge) - $early($launching,$scene) - $hold($capturing,$scene,$edge)
            - $uncertainty($scene) - $hold_margin}]
        if {$value < $allowance} {
            set allowance $value
        }
    }
    list $lag $allowance
}

proc scan_restitch::hop_wire {launching capturing} {
    variable qn_at
    variable si_at
    lassign $qn_at($launching) qn_x qn_y
    lassign $si_at($capturing) si_x si_y
    expr {abs($qn_x - $si_x) + abs($qn_y - $si_y)}
}

proc scan_restitch::chain_wire {members} {
    set total 0.0
    foreach launching [lrange $members 0 end-1] capturing [lrange $members 1 end] {
        set total [expr {$total + [hop_wire $launching $capturing]}]
    }
    return $total
}

# Order the flops of one chain
# A walk from the flop whose clock arrives latest goes each time to the nearest flop that
# the hop reaches in the best tier that any flop left meets. A flop that no hop leaves
# is set aside and inserted later where it costs the least wire. One that fits nowhere
# goes where it breaks the rule least, and the hold repair pads that hop.
proc scan_restitch::order_chain {chain members} {
    variable capture
    set left [dict create]
    foreach inst $members {
        dict set left $inst 1
    }
    set order {}
    set aside {}
    while {[dict size $left]} {
        if {![llength $order]} {
            set latest ""
            dict for {inst unused} $left {
                set time [expr {max($capture($inst,fast,rise), $capture($inst,fast,fall))}]
                if {$latest eq "" || $time > $latest_time} {
                    set latest $inst
                    set latest_time $time
                }
            }
            lappend order $latest
            dict unset left $latest
            continue
        }
        set current [lindex $order end]
        set ranked [lsort -real -index 1 [lmap inst [dict keys $left] {list $inst [hop_wire $current $inst]}]]
        set next ""
        foreach tier {0 1 2} {
            foreach item $ranked {
                if {[meets $current [lindex $item 0] $tier]} {
                    set next [lindex $item 0]
                    break
                }
            }
            if {$next ne ""} {
                break
            }
        }
        if {$next eq ""} {
            lappend aside $current
            set order [lrange $order 0 end-1]
            continue
        }
        lappend order $next
        dict unset left $next
    }

    # Insert the flops set aside
    foreach inst $aside {
        set best ""
        foreach tier {0 1 2} {
            for {set index 0} {$index <= [llength $order]} {incr index} {
                set before [lindex $order [expr {$index - 1}]]
                set after [lindex $order $index]
                set cost 0.0
                if {$index > 0} {
                    if {![meets $before $inst $tier]} {
                        continue
                    }
                    set cost [expr {$cost + [hop_wire $before $inst]}]
                }
                if {$after ne ""} {
                    if {![meets $inst $after $tier]} {
                        continue
                    }
                    set cost [expr {$cost + [hop_wire $inst $after]}]
                }
                if {$index > 0 && $after ne ""} {
                    set cost [expr {$cost - [hop_wire $before $after]}]
                }
                if {$best eq "" || $cost < [lindex $best 1]} {
                    set best [list $index $cost]
                }
            }
            if {$best ne ""} {
                break
            }
        }
        if {$best eq ""} {
            foreach index [lsearch -all [concat $order {{}}] *] {
                set before [lindex $order [expr {$index - 1}]]
                set after [lindex $order $index]
                set excess 0.0
                foreach scene {slow fast} {
                    if {$index > 0} {
                        lassign [hop_lag $before $inst $scene] lag allowance
                        set excess [expr {max($excess, $lag - $allowance)}]
                    }
                    if {$after ne ""} {
                        lassign [hop_lag $inst $after $scene] lag allowance
                        set excess [expr {max($excess, $lag - $allowance)}]
                    }
                }
                if {$best eq "" || $excess < [lindex $best 1]} {
                    set best [list $index $excess]
                }
            }
            puts [format "scan restitch: chain %d has no place for %s that keeps the lag rule, so it goes where it breaks it least, by %.1f ps" \
                $chain [plain_name $inst] [lindex $best 1]]
        }
        set order [linsert $order [lindex $best 0] $inst]
    }
    return [list $order [llength $aside]]
}

# End the chain off a crossing receiver
# The last flop that is no receiver moves to the end, provided the hop that closes its
# gap and the hop into it both keep the lag rule.
proc scan_restitch::end_chain {chain order domain} {
    set last [lindex $order end]
    if {![is_receiver $last $domain]} {
        return $order
    }
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        if {[is_receiver $inst $domain]} {
            continue
        }
        if {$index > 0 && ![meets [lindex $order [expr {$index - 1}]] [lindex $order [expr {$index + 1}]] 2]} {
            continue
        }
        if {![meets $last $inst 2]} {
            continue
        }
        puts "scan restitch: chain $chain ends on [plain_name $inst] in place of the receiver [plain_name $last]"
        return [concat [lreplace $order $index $index] [list $inst]]
    }
    error "scan restitch: chain $chain can end on no flop but a crossing receiver without breaking the lag rule"
}

# Find the net that feeds the first scan input of a chain
# The port buffer's output serves where the port has one.
proc scan_restitch::chain_source {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set iterm
    }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    return [$output getNet]
                }
            }
        }
    }
    return $net
}

# Drive the scan output port of a chain from a net
# Where a buffer drives the port, its input is moved, so the port keeps its buffer.
proc scan_restitch::drive_port {block chain net} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq $net} {
        return
    }
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
                && [llength [$port_net getITerms]] == 1} {
                set input [$inst findITerm A]
                if {[$input getNet] ne $net} {
                    $input disconnect
                    $input connect $net
                }
                return
            }
        }
    }
    $port disconnect
    $port connect $net
}

# Tell a cell that drives nothing
proc scan_restitch::is_idle {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

# Remove the cells of old hops that the reconnection left driving nothing
# Cells that drove nothing before are not touched. Returns the count removed.
proc scan_restitch::remove_idle_cells {} {
    variable passed
    variable idle_before
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach name [array names passed] {
            set inst $passed($name)
            if {[info exists idle_before($name)] || ![is_idle $inst]} {
                continue
            }
            set outputs [lmap iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                $iterm getNet
            }]
            odb::dbInst_destroy $inst
            unset passed($name)
            foreach net $outputs {
                if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
            set changed 1
        }
    }
    return $removed
}

# Restitch the scan chains by the clock tree
# Each chain keeps its flops, clock and ports, and its flops are ordered so that no hop's
# capture clock arrives later than its launch clock by more than the launch's
# clock-to-output less the SI hold time, the hold uncertainty and the repair's margin, at
# either scene. The clocks must be propagated and the parasitics estimated.
proc restitch_scan_chains {} {
    global layout_dir scan_chain_count ring_scan_chain hold_margin scan_restitch_guard
    foreach name {path spread early late launch hold capture uncertainty qn_at si_at net_paths node_pin common passed hops} {
        array unset scan_restitch::$name
    }
    namespace upvar scan_restitch scenes scenes scene_names scene_names edges edges domain_of domain_of \
        path path spread spread early early late late launch launch hold hold capture capture \
        uncertainty uncertainty qn_at qn_at si_at si_at node_pin node_pin
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    puts "scan restitch: guard $scan_restitch_guard ps beyond the hold margin of $hold_margin ps"

    # Trace the chains
    set chains {}
    set flop_count 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set members [scan_restitch::trace_chain $block $chain]
        if {![llength $members]} {
            error "scan restitch: chain $chain has no flops"
        }
        lappend chains $members
        incr flop_count [llength $members]
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    if {$scan_flops != $flop_count} {
        error "scan restitch: the chains hold $flop_count of $scan_flops scan flops"
    }
    puts "scan restitch: traced $scan_chain_count chains through $flop_count scan flops"

    # Find each flop's clock drivers and domain
    set domain_of [dict create]
    set drivers [dict create]
    foreach members $chains {
        foreach inst $members {
            set path($inst) [scan_restitch::clock_path [$inst findITerm CLK]]
            foreach node $path($inst) {
                dict set drivers $node 1
            }
            set root [lindex $path($inst) 0]
            if {$root eq "clk"} {
                dict set domain_of [$inst getName] core
            } elseif {$root eq "ring_clk"} {
                dict set domain_of [$inst getName] ring
            } else {
                error "scan restitch: [plain_name $inst] is clocked from $root"
            }
        }
    }
    foreach members $chains chain [lsearch -all $chains *] {
        set domain [expr {$chain == $ring_scan_chain ? "ring" : "core"}]
        foreach inst $members {
            if {[dict get $domain_of [$inst getName]] ne $domain} {
                error "scan restitch: chain $chain of the $domain clock holds [plain_name $inst]"
            }
        }
    }
    puts "scan restitch: [dict size $drivers] clock drivers above the scan flops"

    # Time the clock drivers
    foreach node [dict keys $drivers] {
        foreach scene $scenes {
            lassign [scan_restitch::pin_arrivals $node_pin($node) $scene] rise_early rise_late
            set spread($node,$scene) [expr {$rise_late - $rise_early}]
        }
    }

    # Time the flops
    # The clock-to-output shows in the earliest data arrival at QN.
    foreach members $chains {
        foreach inst $members {
            set clock_pin [sta::db_to_sta_pin [$inst findITerm CLK]]
            set output_pin [sta::db_to_sta_pin [$inst findITerm QN]]
            foreach scene $scenes {
                lassign [scan_restitch::pin_arrivals $clock_pin $scene] early($inst,$scene) late($inst,$scene)
                lassign [scan_restitch::pin_arrivals $output_pin $scene] launch($inst,$scene,rise) unused launch($inst,$scene,fall)
                if {$launch($inst,$scene,rise) eq "" || $launch($inst,$scene,fall) eq ""} {
                    error "scan restitch: no data arrival at [plain_name $inst]/QN at $scene"
                }
            }
            lassign [[$inst findITerm QN] getAvgXY] found x y
            set qn_at($inst) [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            lassign [[$inst findITerm SI] getAvgXY] found x y
            set si_at($inst) [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }

    # Read the SI hold times and the hold uncertainty
    # The uncertainty is what the timer adds to the required time beyond the capture
    # clock, the hold time and the pessimism credit.
    set chained [dict create]
    set scan_inputs {}
    foreach members $chains {
        foreach inst $members {
            dict set chained $inst 1
            lappend scan_inputs [sta::db_to_sta_pin [$inst findITerm SI]]
        }
    }
    foreach scene $scenes {
        set uncertainty($scene) ""
        foreach edge $edges {
            set ends [find_timing_paths -to $scan_inputs -path_delay min_$edge -corner $scene \
                -group_path_count 1000000 -endpoint_path_count 1]
            foreach end $ends {
                set inst [[sta::sta_to_db_pin [$end pin]] getInst]
                if {![dict exists $chained $inst]} {
                    continue
                }
                set hold($inst,$scene,$edge) [sta::time_sta_ui [$end margin]]
                set added [sta::time_sta_ui [expr {[$end required] - [$end target_clk_arrival] - [$end margin] - [$end crpr]}]]
                if {$uncertainty($scene) eq "" || $added > $uncertainty($scene)} {
                    set uncertainty($scene) $added
                }
            }
        }
        puts [format "scan restitch: hold uncertainty %.1f ps at %s" $uncertainty($scene) [dict get $scene_names $scene]]
    }
    foreach members $chains {
        foreach inst $members {
            foreach scene $scenes {
                foreach edge $edges {
                    if {![info exists hold($inst,$scene,$edge)]} {
                        error "scan restitch: no hold check at [plain_name $inst]/SI for a $edge at $scene"
                    }
                    set capture($inst,$scene,$edge) [expr {$late($inst,$scene) + $hold($inst,$scene,$edge)
                        + $uncertainty($scene) + $hold_margin}]
                }
            }
        }
    }

    # Order each chain
    set orders {}
    foreach members $chains chain [lsearch -all $chains *] {
        set domain [expr {$chain == $ring_scan_chain ? "ring" : "core"}]
        lassign [scan_restitch::order_chain $chain $members] order aside
        set order [scan_restitch::end_chain $chain $order $domain]
        if {[lsort $order] ne [lsort $members]} {
            error "scan restitch: chain $chain lost or gained flops while ordering"
        }
        lappend orders $order
        array unset scan_restitch::hops
        puts "scan restitch: chain $chain ordered, [llength $order] flops, $aside inserted after the walk"
    }

    # Check the rule on every hop
    set report_lines {}
    set broken 0
    foreach order $orders members $chains chain [lsearch -all $chains *] {
        set line [list $chain [llength $order] [expr {[llength $order] - 1}]]
        foreach scene $scenes {
            set worst ""
            foreach launching [lrange $order 0 end-1] capturing [lrange $order 1 end] {
                lassign [scan_restitch::hop_lag $launching $capturing $scene] lag allowance
                if {$lag > $allowance + 1e-6} {
                    puts "scan restitch: chain $chain hop [plain_name $launching] to [plain_name $capturing] lags [format %.1f $lag] ps at [dict get $scene_names $scene], [format %.1f $allowance] ps allowed"
                    incr broken
                }
                if {$worst eq "" || $allowance - $lag < [lindex $worst 1] - [lindex $worst 0]} {
                    set worst [list $lag $allowance]
                }
            }
            if {$worst eq ""} {
                set worst {0.0 0.0}
            }
            lappend line {*}$worst
        }
        lappend line [scan_restitch::chain_wire $members] [scan_restitch::chain_wire $order]
        lappend report_lines $line
    }
    puts "scan restitch: $broken hops break the lag rule"

    # Reconnect the scan inputs
    array unset scan_restitch::idle_before
    foreach name [array names scan_restitch::passed] {
        if {[scan_restitch::is_idle $scan_restitch::passed($name)]} {
            set scan_restitch::idle_before($name) 1
        }
    }
    foreach order $orders chain [lsearch -all $orders *] {
        set net [scan_restitch::chain_source $block $chain]
        foreach inst $order {
            set input [$inst findITerm SI]
            if {[$input getNet] ne $net} {
                $input disconnect
                $input connect $net
            }
            set net [[$inst findITerm QN] getNet]
        }
        scan_restitch::drive_port $block $chain $net
    }
    set removed [scan_restitch::remove_idle_cells]
    puts "scan restitch: scan inputs reconnected, $removed buffers and inverters of old hops removed"
    estimate_parasitics -placement

    # Trace the chains again
    foreach order $orders chain [lsearch -all $orders *] {
        if {[scan_restitch::trace_chain $block $chain] ne $order} {
            error "scan restitch: chain $chain in the netlist differs from its order"
        }
    }
    array unset scan_restitch::passed

    # Time the new hops
    # The prediction took the loads and slews of the old hops, so the timer's slack of the
    # new ones is reported beside it.
    set previous [dict create]
    foreach order $orders {
        foreach launching [lrange $order 0 end-1] capturing [lrange $order 1 end] {
            dict set previous $capturing $launching
        }
    }
    foreach scene $scenes {
        set worst ""
        set under {}
        set error_low 0.0
        set error_high 0.0
        set ends [find_timing_paths -to $scan_inputs -path_delay min -corner $scene \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            set capturing [[sta::sta_to_db_pin [$end pin]] getInst]
            if {![dict exists $previous $capturing]} {
                continue
            }
            set launching [dict get $previous $capturing]
            set slack [sta::time_sta_ui [$end slack]]
            lassign [scan_restitch::hop_lag $launching $capturing $scene] lag allowance
            set predicted [expr {$allowance - $lag + $hold_margin}]
            set error_low [expr {min($error_low, $slack - $predicted)}]
            set error_high [expr {max($error_high, $slack - $predicted)}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < $hold_margin} {
                lappend under [format "%s %.1f ps (%.1f predicted)" [plain_name $capturing] $slack $predicted]
            }
        }
        puts [format "scan restitch: hops timed at %s, worst hold slack %.1f ps, %d under %g ps, %.1f to %.1f ps off the prediction" \
            [dict get $scene_names $scene] $worst [llength $under] $hold_margin $error_low $error_high]
        foreach item [lrange $under 0 4] {
            puts "scan restitch:   $item"
        }
    }

    # Write the chain record
    set report [open $layout_dir/scan_chains_restitched.rpt w]
    puts $report "chain domain length first last"
    foreach order $orders chain [lsearch -all $orders *] {
        set domain [expr {$chain == $ring_scan_chain ? "ring" : "core"}]
        puts $report "$chain $domain [llength $order] [plain_name [lindex $order 0]] [plain_name [lindex $order end]]"
    }
    close $report

    # Report each chain
    # Lags and allowances in ps, of the hop with the least room at each scene, and the
    # Manhattan length of all flop-to-flop hops in um.
    puts [format "%5s %6s %5s %16s %16s %12s %12s" chain length hops "lag/allow SS" "lag/allow FF" "wire before" "wire after"]
    set total_before 0.0
    set total_after 0.0
    foreach line $report_lines {
        lassign $line chain length hops slow_lag slow_allowance fast_lag fast_allowance before after
        puts [format "%5d %6d %5d %7.1f/%-8.1f %7.1f/%-8.1f %12.1f %12.1f" $chain $length $hops \
            $slow_lag $slow_allowance $fast_lag $fast_allowance $before $after]
        set total_before [expr {$total_before + $before}]
        set total_after [expr {$total_after + $after}]
    }
    puts [format "scan restitch: hop wire %.1f um before, %.1f um after" $total_before $total_after]
}
