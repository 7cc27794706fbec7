# Stage reports

# Print setup at the slow corner and hold at both
proc report_corner_timing {label} {
    set setup_wns [worst_slack -max -scene slow]
    set setup_tns [total_negative_slack -max -scene slow]
    puts [format "%s: setup SS worst %.2f ps, total negative %.2f ps" $label $setup_wns $setup_tns]
    foreach scene {slow fast} name {SS FF} {
        set hold_wns [worst_slack -min -scene $scene]
        set hold_tns [total_negative_slack -min -scene $scene]
        puts [format "%s: hold %s worst %.2f ps, total negative %.2f ps" $label $name $hold_wns $hold_tns]
    }
}

# Count the hold buffers at the SRAM inputs
# The hold repair names its buffers hold*. One counts when its output reaches a macro
# input through other hold buffers alone.
proc report_macro_hold_buffers {label} {
    set block [ord::get_db_block]
    set hold_count 0
    set at_macros 0
    set macro_inputs [dict create]
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        incr hold_count
        set queue [list $inst]
        set reached 0
        while {[llength $queue]} {
            set queue [lassign $queue cell]
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$output getNet] getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set load_inst [$load getInst]
                    if {[[$load_inst getMaster] isBlock]} {
                        set reached 1
                        dict set macro_inputs [$load_inst getName]/[[$load getMTerm] getName] 1
                    } elseif {[string match hold* [$load_inst getName]]} {
                        lappend queue $load_inst
                    }
                }
            }
        }
        incr at_macros $reached
    }
    puts "$label: $hold_count hold buffers, $at_macros of them at SRAM inputs, in front of [dict size $macro_inputs] macro pins"
}

# Sort the router's markers by where they lie
# A marker that lies wholly inside a macro outline is between the macro's own pins and
# a neighbour's obstruction, which no wire can mend, so it is listed on its own. The
# others count. Returns the count of the others.
proc report_route_markers {report label} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set routed 0
    set in_macros 0
    set file [open $report]
    set type ""
    while {[gets $file line] >= 0} {
        if {[regexp {violation type: (.*)} $line -> type]} {
            continue
        }
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            continue
        }
        lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
        set owner ""
        foreach macro $macros {
            lassign $macro name mx1 my1 mx2 my2
            if {$x1 >= $mx1 && $y1 >= $my1 && $x2 <= $mx2 && $y2 <= $my2} {
                set owner $name
                break
            }
        }
        if {$owner ne ""} {
            incr in_macros
            puts "$label: marker inside macro [string map {\\ {}} $owner]: $type on $layer at [format {%.3f %.3f} [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]"
        } else {
            incr routed
        }
    }
    close $file
    puts "$label: $routed router violations, $in_macros markers inside macro outlines"
    return $routed
}
