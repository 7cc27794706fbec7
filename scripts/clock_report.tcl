# Clock report

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow settings.tcl]
source [file join $script_dir clock_arrival.tcl]

set stage $::env(CLOCK_STAGE)
set report_file $::env(CLOCK_REPORT)
# A window given in CLOCK_LEAD_WINDOW holds for every macro pin in place of its own.
if {[info exists ::env(CLOCK_LEAD_WINDOW)]} {
    set macro_clock_lead $::env(CLOCK_LEAD_WINDOW)
    set macro_clock_lead_by_pin {}
}
if {[info exists ::env(CLOCK_PORT_SKEW_LIMIT)]} {
    set port_register_skew_limit $::env(CLOCK_PORT_SKEW_LIMIT)
}
set judged_scenes {slow fast}
set scenes {slow fast typical}
set scene_names {slow SS fast FF typical TT}

# Read the design at three corners
puts "clock report: reading [file tail $stage] at SS, FF and TT"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
define_corners {*}$scenes
foreach scene $scenes libs [list $::env(SLOW_LIBS) $::env(FAST_LIBS) $::env(TYPICAL_LIBS)] {
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
        read_liberty -corner $scene $lib
    }
}
read_db $stage
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Load the parasitics
# A routed stage brings its own SPEF; a placed one is estimated as the flow does it.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    foreach scene $scenes {
        read_spef -corner $scene $::env(CLOCK_SPEF)
    }
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach {layer resistance} $upper_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
    }
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set results {}
set failures 0
proc judge {passed text} {
    global results failures
    lappend results "[expr {$passed ? {PASS} : {FAIL}}]  $text"
    if {!$passed} {
        incr failures
    }
}

# Find the registers at the ports
# Each data port is followed through logic to the registers that it meets, forward from
# inputs and back from outputs. Clocks, resets and the scan enable carry no port budget.
set skipped_ports $unbudgeted_ports
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped_ports [get_full_name $source]
    }
}
proc port_registers {bterm forward} {
    set found [dict create]
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach other [$inst getITerms] {
                if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    dict values $found
}
set port_flops [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skipped_ports || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach inst [port_registers $bterm [expr {[$bterm getIoType] eq "INPUT"}]] {
        dict set port_flops [$inst getName] $inst
    }
}

# Measure each clock at each corner
set lines {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    puts "clock report: measuring $clock_name"
    set registers [register_clock_pins $clock]
    set register_names [dict create]
    foreach pin $registers {
        dict set register_names [get_full_name $pin] 1
    }
    set port_pins {}
    dict for {name inst} $port_flops {
        foreach iterm [$inst getITerms] {
            set pin [get_full_name [sta::db_to_sta_pin $iterm]]
            if {[dict exists $register_names $pin]} {
                lappend port_pins $pin
            }
        }
    }
    set macro_pins {}
    foreach iterm [macro_clock_iterms $block $macro_clock_pin_names] {
        set pin [sta::db_to_sta_pin $iterm]
        if {[clock_arrival $pin slow] ne "" && $clock_name in [lmap item [get_property $pin clocks] {get_name $item}]} {
            lappend macro_pins $pin
        }
    }
    lappend lines "" "clock $clock_name: [llength $registers] registers, [llength $port_pins] at ports, [llength $macro_pins] SRAM clock pins"
    lappend lines [format "  %-7s %9s %9s %9s %9s %11s %11s %11s" corner "min ps" "mean ps" "max ps" "skew ps" "port skew" "lead least" "lead most"]
    foreach scene $scenes {
        set name [dict get $scene_names $scene]
        set arrivals [pin_arrivals $registers $scene]
        set times [dict values $arrivals]
        set register_mean [mean $times]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set port_skew 0.0
        set port_worst ""
        foreach pin $port_pins {
            set gap [expr {abs([dict get $arrivals $pin] - $register_mean)}]
            if {$gap > $port_skew} {
                set port_skew $gap
                set port_worst $pin
            }
        }
        set leads {}
        foreach pin $macro_pins {
            set lead [expr {$register_mean - [clock_arrival $pin $scene]}]
            lappend leads $lead
            lassign [lead_window [get_full_name $pin]] lead_low lead_high
            if {$scene in $judged_scenes} {
                judge [expr {$lead >= $lead_low && $lead <= $lead_high}] \
                    [format "SRAM clock %s leads the registers by %.1f ps at %s (window %s to %s)" \
                    [get_full_name $pin] $lead $name $lead_low $lead_high]
            }
        }
        set lead_text [expr {[llength $leads] ? [format "%11.1f %11.1f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]] : [format "%11s %11s" - -]}]
        lappend lines [format "  %-7s %9.1f %9.1f %9.1f %9.1f %11.1f %s" $name $low $register_mean $high [expr {$high - $low}] $port_skew $lead_text]
        if {[llength $port_pins]} {
            judge [expr {$port_skew <= $port_register_skew_limit}] \
                [format "port registers of %s within %s ps of the mean at %s (worst %.1f ps, %s)" \
                $clock_name $port_register_skew_limit $name $port_skew $port_worst]
        }
    }

    # Check the clock pin slew at the typical corner
    set worst_slew 0.0
    set worst_pin ""
    foreach pin [concat $registers $macro_pins] {
        with_output_to_variable text {report_slews -scenes typical -digits 2 $pin}
        foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
            if {$value > $worst_slew} {
                set worst_slew $value
                set worst_pin [get_full_name $pin]
            }
        }
    }
    lappend lines [format "  clock pin slew at TT: worst %.1f ps at %s" $worst_slew $worst_pin]
    judge [expr {$worst_pin ne "" && $worst_slew <= $clock_slew_limit}] \
        [format "clock pin slew of %s at TT at most %s ps (worst %.1f ps)" $clock_name $clock_slew_limit $worst_slew]
}

# Write the report
set out [open $report_file w]
puts $out "clock report of [file tail $stage]"
foreach line [concat $lines [list ""] $results] {
    puts $out $line
}
puts $out "[expr {[llength $results] - $failures}] passed, $failures failed"
close $out
puts [join [concat $lines [list ""] [lsearch -all -inline $results FAIL*]] \n]
puts "[expr {[llength $results] - $failures}] passed, $failures failed"
if {$failures} {
    exit 1
}
