# Flow checks after global placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 5_scan_stitch
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# Catch queries that match nothing
# Each query of the constraint files is wrapped, and every pattern in it is asked again
# on its own, so a pattern that matches nothing is recorded even when its neighbours match.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::original_QUERY {*}$args]]
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-of_objects -filter}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {![llength $found]} {
            lappend ::unmatched "QUERY $args"
        } else {
            foreach pattern $patterns {
                if {![llength [uplevel 1 [list ::original_QUERY {*}$options -quiet $pattern]]]} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        return $found
    }]
}

# Read both modes
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::original_$query $query
}
foreach item $unmatched {
    lappend failures "constraint matches nothing: $item"
}

# Look for unconstrained endpoints
estimate_parasitics -placement
foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable found {
        check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -verbose
    }
    # Drop the spare flops' pins, which are tied low until a metal-only change uses them
    set kept {}
    set header ""
    set items {}
    set spare_only 0
    set spare_pins 0
    foreach line [concat [split $found "\n"] [list "Warning: end"]] {
        if {[string match Warning:* $line]} {
            if {[llength $items]} {
                if {$header ne ""} {
                    lappend kept $header
                }
                lappend kept {*}$items
            } elseif {$header ne "" && !$spare_only} {
                lappend kept $header
            }
            set header $line
            set items {}
            set spare_only 0
        } elseif {[regexp {^\s*spare_\d+_dff/} $line]} {
            incr spare_pins
            set spare_only 1
        } elseif {[string trim $line] ne ""} {
            lappend items $line
        }
    }
    if {[llength $kept]} {
        lappend failures "mode $mode: [join $kept "\n"]"
    }
    puts "mode $mode: $spare_pins pins of spare flops left unclocked and unconstrained"
}
set_mode func

# Check the macros
# Every macro is fixed, inside the die, on the manufacturing grid, turned N or FN,
# and clear of every other macro.
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps $other_name"
        }
    }
    lappend macros [list $name $box]
}
puts "checked [llength $macros] macros"

# Check the supplies
# Every cell and macro has its supply pins on VDD and VSS, and both grids hold together.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [plain_name $inst]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
}
# Cells are not on their rows yet, so the grid is checked as a floorplan.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid $net: $message"
    }
}

# Write the netlist for the equivalence check
# Taps hold no logic, so they are left out.
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "[llength $failures] flow checks failed"
}
puts "flow checks passed: constraints, endpoints, macros and supplies"
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $layout_dir/flow_checks.v
