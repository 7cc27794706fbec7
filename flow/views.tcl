# Hand-off views

set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
set views_dir $::env(VIEWS_DIR)
set stage $::env(VIEW_STAGE)
set spef $::env(VIEW_SPEF)
file mkdir $views_dir

# Read LEFs
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Timing model and abstract
# The session holds one corner alone. With a second one loaded, the written model takes
# the slow clock-to-output at every corner, which hides hold at the chip top.
if {$::env(VIEW_STEP) eq "model"} {
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    puts "views: reading [file tail $stage] and [file tail $spef] at $corner for $mode mode"
    define_corners $corner
    foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
    read_db $stage
    read_spef -corner $corner $spef

    # The constraints have no driving cell. A driver on the clock port would count its
    # delay into every arc of the model, and the chip top brings its own drivers.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]

    # For the model comparison alone: every clock gate's SE pin held at 1. The kit's clock
    # gates have a second CLK to GCLK fall arc, under !ENA & !SE, which the functional mode
    # keeps and the shift mode does not; this leaves it out of a functional model.
    if {[info exists ::env(VIEW_GATE_SE_HIGH)] && $::env(VIEW_GATE_SE_HIGH) eq "1"} {
        set gate_se {}
        foreach cell [get_cells -hierarchical *] {
            set lib_cell [get_property $cell ref_name]
            if {[string match ICG* $lib_cell]} {
                set pin [get_pins -quiet [get_full_name $cell]/SE]
                if {$pin eq ""} {
                    puts "views: FAIL clock gate [get_full_name $cell] ($lib_cell) has no SE pin"
                    exit 1
                }
                lappend gate_se $pin
            }
        }
        if {[llength $gate_se] == 0} {
            puts "views: FAIL no clock gate found"
            exit 1
        }
        set_case_analysis 1 $gate_se
        puts "views: SE held at 1 on [llength $gate_se] clock gates"
    }

    set model $views_dir/${design_top}_${mode}_$corner.lib
    write_timing_model -corner $corner -library_name ${design_top}_${mode}_$corner -cell_name $design_top $model
    puts "views: timing model written to $model"

    # Pins and obstructions are the same at every corner, so one session writes them.
    # Each layer in use is blocked over the whole die, because the top crosses the block
    # only on M8 and M9. The abstract then does not follow the cells and wires inside,
    # and an ECO keeps the frozen block's abstract.
    if {[info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT) ne ""} {
        write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)
        puts "views: abstract written to $::env(VIEW_ABSTRACT)"
    }
}

# Outputs whose nets also feed the block's own logic
# The chip top's load on such a port slows a register path inside the block. For each,
# the slack of the worst register path through the net is reported at SS with the model's
# constraints: at the constraints' load, at the load where the port reaches its model's
# max_transition, and the load at which the slack reaches 0.
proc port_load_at {port net load} {
    set_load $load $port
    set paths [find_timing_paths -path_delay max -through $net -to [all_registers -data_pins] -group_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $port slew_max] [get_property $path slack] \
                [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

# Load within 0.01 fF at which a measure of port_load_at (0 slew, 1 slack) crosses a value,
# the measure rising (slew) or falling (slack) with the load
proc port_load_cross {port net index value rising} {
    set low 0.0
    set high 1000.0
    set at_high [lindex [port_load_at $port $net $high] $index]
    if {($rising && $at_high < $value) || (!$rising && $at_high > $value)} {
        return ""
    }
    while {$high - $low > 0.01} {
        set middle [expr {($low + $high) / 2.0}]
        set measure [lindex [port_load_at $port $net $middle] $index]
        if {($rising && $measure >= $value) || (!$rising && $measure <= $value)} {
            set high $middle
        } else {
            set low $middle
        }
    }
    return $high
}

if {$::env(VIEW_STEP) eq "port_load"} {
    puts "views: reading [file tail $stage] and [file tail $spef] at SS for the output loads"
    define_corners SS
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner SS $lib
    }
    read_db $stage
    read_spef -corner SS $spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    # The constraints' load on every output
    set sdc_file [open $::env(VIEW_SDC)]
    set sdc [read $sdc_file]
    close $sdc_file
    if {![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} $sdc -> base_load]} {
        puts "views: FAIL no set_load on all outputs in $::env(VIEW_SDC)"
        exit 1
    }
    set model_file [open $::env(VIEW_MODEL)]
    set model [read $model_file]
    close $model_file

    set report [open $::env(VIEW_REPORT) w]
    puts $report "# Outputs whose nets feed logic inside the block, at SS with [file tail $::env(VIEW_SDC)]"
    set ports 0
    set worst ""
    set names {}
    foreach object [all_outputs] {
        lappend names [get_full_name $object]
    }
    foreach port [lsort $names] {
        set net [get_nets -of_objects [get_ports $port]]
        set inside [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $inside] == 0} {
            continue
        }
        incr ports
        set start [string first "pin(\"$port\")" $model]
        set end [string first "pin(" $model [expr {$start + 4}]]
        if {$end < 0} {
            set end end
        }
        if {$start < 0 || ![regexp {max_transition : ([0-9.]+)} [string range $model $start $end] -> limit]} {
            puts $report "FAIL  $port: no max_transition in [file tail $::env(VIEW_MODEL)]"
            close $report
            exit 1
        }
        set inside_names {}
        foreach pin $inside {
            lappend inside_names [get_full_name $pin]
        }
        set count [llength $inside]
        puts $report [format "port %s: its net feeds %d %s inside the block (%s), model max_transition %.1f ps" \
                          $port $count [expr {$count == 1 ? "pin" : "pins"}] [join [lsort $inside_names] {, }] $limit]
        set measures [port_load_at [get_ports $port] $net $base_load]
        if {$measures eq ""} {
            puts $report "  no register path passes the net"
            continue
        }
        lassign $measures slew slack endpoint startpoint
        puts $report [format "  at %.2f fF (the constraints' load): port slew %.2f ps, slack %+.2f ps, %s to %s" $base_load $slew $slack $startpoint $endpoint]
        set at_limit [port_load_cross [get_ports $port] $net 0 $limit 1]
        if {$at_limit ne ""} {
            lassign [port_load_at [get_ports $port] $net $at_limit] slew slack
            puts $report [format "  at %.2f fF the port reaches its max_transition: port slew %.2f ps, slack %+.2f ps" $at_limit $slew $slack]
            if {$worst eq "" || $slack < [lindex $worst 1]} {
                set worst [list $port $slack $at_limit]
            }
        } else {
            puts $report "  the port stays under its max_transition up to 1000 fF"
        }
        set at_zero [port_load_cross [get_ports $port] $net 1 0.0 0]
        if {$at_zero ne ""} {
            lassign [port_load_at [get_ports $port] $net $at_zero] slew slack
            puts $report [format "  at %.2f fF the slack reaches 0: port slew %.2f ps, slack %+.2f ps" $at_zero $slew $slack]
        } else {
            puts $report "  the slack stays above 0 up to 1000 fF"
        }
        set_load $base_load [get_ports $port]
    }
    if {$ports == 0} {
        puts $report "no output net feeds a pin inside the block"
    }
    if {$worst ne ""} {
        puts $report [format "least slack at a port's max_transition: %s, %+.2f ps at %.2f fF" {*}$worst]
    }
    puts $report "done"
    close $report
    puts "views: output loads written to $::env(VIEW_REPORT)"
}

# Constraints with the port reference resolved
# Both flow corners are loaded, as the flow reads them, so the reference pin is the one
# the flow timed against. The written file names that pin and needs no sign-off procedures.
if {$::env(VIEW_STEP) eq "constraints"} {
    set source_sdc $::env(VIEW_SOURCE_SDC)
    set written_sdc $::env(VIEW_WRITTEN_SDC)
    puts "views: resolving [file tail $source_sdc] on [file tail $stage]"
    define_corners slow fast
    foreach scene {slow fast} libs [list $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
        foreach lib [concat $libs $::env(MACRO_LIBS)] {
            read_liberty -corner $scene $lib
        }
    }
    read_db $stage
    foreach scene {slow fast} {
        read_spef -corner $scene $spef
    }
    set ::clock_tree_built 1
    read_sdc $source_sdc
    set_propagated_clock [all_clocks]
    write_sdc $written_sdc.raw

    # Drop the library from each driving cell
    # The writer names the slow library there, which a session at another corner lacks.
    set raw [open $written_sdc.raw]
    set text [read $raw]
    close $raw
    set driving_cells [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
    set written [open $written_sdc w]
    puts -nonewline $written $text
    close $written
    file delete $written_sdc.raw
    puts "views: [file tail $source_sdc] written to $written_sdc ($driving_cells driving cells)"
}
