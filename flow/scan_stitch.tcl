# Scan stitch

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
read_stage 4_global_place
read_sdc $::env(FUNC_SDC)
set_wire_values

set block [ord::get_db_block]

# Find the clock domain of every scan flop
# The walk goes through buffers, inverters and clock gates from each clock port.
set domain_of [dict create]
foreach {clock domain} {clk core ring_clk ring} {
    set queue [list [[$block findBTerm $clock] getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "CLK"} {
                dict set domain_of [$inst getName] $domain
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
}

# Collect the scan flops
set flops {core {} ring {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $domain_of [$inst getName]]} {
        error "scan flop [plain_name $inst] is reached by neither clock"
    }
    set location [$inst getLocation]
    dict lappend flops [dict get $domain_of [$inst getName]] [list $inst {*}$location]
}

# Tell crossing receivers
# A flop whose data cone reaches a flop of the other clock is the first stage of a
# crossing; a chain must not end there, or its scan output would carry that stage.
proc is_receiver {inst domain} {
    global domain_of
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

# Order one strip of flops
# The chain runs north up the west half of its strip and back south down the east half,
# so both of its ends lie near the south edge.
proc order_strip {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    lmap member [concat $up $down] {lindex $member 0}
}

# Cut the chains
# The core flops are split west to east into strips of equal count.
set core_chains [expr {$scan_chain_count - 1}]
set core_flops [lsort -integer -index 1 [dict get $flops core]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [list core [order_strip [lrange $core_flops $first $last]]]
}
lappend chains [list ring [order_strip [dict get $flops ring]]]

# Stitch each chain
set report [open $layout_dir/scan_chains.rpt w]
puts $report "chain domain length first last"
foreach item $chains chain [lsearch -all $chains *] {
    lassign $item domain members
    if {![llength $members]} {
        error "scan chain $chain has no flops"
    }
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [is_receiver [lindex $members $end] $domain]} {
        incr end -1
    }
    if {$end != [llength $members] - 1} {
        set moved [lindex $members $end]
        set members [concat [lreplace $members $end $end] [list $moved]]
    }
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [plain_name $inst]_scan]
            [$inst findITerm QN] connect $net
        }
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output connect $net
    if {$tied ne "NULL" && $tied ne $net} {
        foreach iterm [$tied getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    puts $report "$chain $domain [llength $members] [plain_name [lindex $members 0]] [plain_name [lindex $members end]]"
    puts "chain $chain: $domain, [llength $members] flops"
}
close $report

# Add the spare cells
source [file join [file dirname [info script]] spare_cells.tcl]

# Buffer the scan enable and repair
# The scan enable is under case analysis in the functional constraints, so the repair
# is told to buffer constant ports too, which gives it its own buffer tree. Output ports
# carry no slew limit of their own, so the repair gets the library's 320 ps there.
estimate_parasitics -placement
set_max_transition 320 [all_outputs]
repair_design_with_constant_ports
global_connect

# Report timing
report_tns
report_wns

write_stage 5_scan_stitch
