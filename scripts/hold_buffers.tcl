# Hold buffer report

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow settings.tcl]

set def $::env(REPORT_DEF)
set spef $::env(REPORT_SPEF)
set scenes {slow fast}
set scene_names {slow SS fast FF}

# Read the routed layout at SS and FF
# Each version is read from its final DEF, the file that sign-off reads.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
define_corners {*}$scenes
foreach scene $scenes libs [list $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
        read_liberty -corner $scene $lib
    }
}
read_def $def
foreach scene $scenes {
    read_spef -corner $scene $spef
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the hold buffers
# The hold repair names its buffers hold*.
set hold_cells {}
set hold_area 0.0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend hold_cells $inst
        set master [$inst getMaster]
        set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
if {![llength $hold_cells]} {
    puts "FAIL  no hold buffers found"
    exit 1
}

# Sort the endpoints behind each buffer
# A buffer's endpoints are the pins that its output reaches through other hold buffers.
# Each endpoint falls in one class: an SRAM input, a port (an output port, or a register
# behind an input port), a scan input (a shift hop), or any other register input. Port
# buffers are passed through.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The driver of a chain of hold buffers, seen from its first buffer
proc chain_source {inst} {
    while {1} {
        set net [input_net $inst]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![string match hold* [$driver getName]]} {
            return [$driver getName]
        }
        set inst $driver
    }
}

set classes {sram scan port register}
foreach class $classes {
    set buffer_count($class) 0
    set endpoints($class) [dict create]
}
foreach inst $hold_cells {
    set source [chain_source $inst]
    set from_port [expr {$source eq "port" || [regexp {_port\d*$} $source]}]
    set queue [list $inst]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        set net [output_net $cell]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_inst [$load getInst]
            set pin_name [[$load getMTerm] getName]
            set full [$load_inst getName]/$pin_name
            if {[string match hold* [$load_inst getName]]} {
                lappend queue $load_inst
            } elseif {[regexp {_port\d*$} [$load_inst getName]]} {
                set from_port 1
                lappend queue $load_inst
            } elseif {[[$load_inst getMaster] isBlock]} {
                lappend found [list sram $full]
            } elseif {$from_port} {
                lappend found [list port $full]
            } elseif {$pin_name eq "SI"} {
                lappend found [list scan $full]
            } else {
                lappend found [list register $full]
            }
        }
    }
    if {![llength $found]} {
        puts "FAIL  [$inst getName] reaches no endpoint"
        exit 1
    }
    set class [lindex $found 0 0]
    incr buffer_count($class)
    foreach item $found {
        dict set endpoints([lindex $item 0]) [lindex $item 1] 1
    }
}

# Time each class with and without its buffers
# The delay that the hold buffers add to an endpoint's worst hold path is taken off its
# slack, which tells in which mode and corner the endpoint needs them.
proc hold_buffer_delay {path} {
    set delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$previous ne "" && [regexp {^(hold[^/]*)/} [get_full_name $pin] -> cell]
            && [regexp "^$cell/" [get_full_name [get_property $previous pin]]]} {
            set delay [expr {$delay + [get_property $point arrival] - [get_property $previous arrival]}]
        }
        set previous $point
    }
    return $delay
}

puts [format "%d hold buffers, %.1f um2" [llength $hold_cells] $hold_area]
puts "Slack in ps. Without: the worst slack less the delay of the hold buffers on its path. Short: endpoints"
puts "that would miss hold without their buffers. Margin: those that would meet it by less than the"
puts "repair's margin of $hold_margin ps."
puts [format "%-9s %8s %10s   %-6s %-3s %8s %8s %6s %6s" class buffers endpoints mode corner worst without short margin]
set failures 0
foreach mode {func shift} sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach class $classes {
        set pins [dict keys $endpoints($class)]
        set pin_objects {}
        foreach name $pins {
            if {[string first / $name] < 0} {
                lappend pin_objects [get_ports $name]
            } else {
                lappend pin_objects [get_pins $name]
            }
        }
        foreach scene $scenes {
            set worst 1e30
            set worst_without 1e30
            set needing 0
            set padded 0
            if {[llength $pin_objects]} {
                set paths [find_timing_paths -to $pin_objects -path_delay min -corner $scene \
                    -group_path_count 100000 -endpoint_path_count 1]
                foreach path $paths {
                    set slack [get_property $path slack]
                    set without [expr {$slack - [hold_buffer_delay $path]}]
                    set worst [expr {min($worst, $slack)}]
                    set worst_without [expr {min($worst_without, $without)}]
                    if {$without < 0} {
                        incr needing
                    } elseif {$without < $hold_margin} {
                        incr padded
                    }
                }
                if {![llength $paths]} {
                    puts "FAIL  $mode [dict get $scene_names $scene]: no hold path to the $class endpoints"
                    incr failures
                }
            }
            puts [format "%-9s %8d %10d   %-6s %-3s %8.1f %8.1f %6d %6d" $class $buffer_count($class) \
                [llength $pins] $mode [dict get $scene_names $scene] $worst $worst_without $needing $padded]
        }
    }
}
exit [expr {$failures > 0}]
