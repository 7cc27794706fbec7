# Saturating accumulate ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] macro_pins.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_values

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set accumulate_ends {u_psum/*/u_macro/wdata_in* u_output/sum_in*/D}

# Time the frozen layout
foreach scene {slow fast} {
    read_spef -corner $scene $::env(ECO_START_SPEF)
}
report_corner_timing "frozen"
proc report_accumulate {label} {
    global accumulate_ends
    foreach pattern $accumulate_ends {
        set pins [get_pins -hierarchical $pattern]
        set worst [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
        puts [format "%s: %s worst setup %.2f ps at SS" $label $pattern $worst]
    }
}
report_accumulate "frozen"

# Record the frozen placement
# Every cell but the fill keeps its place; the count of moved cells is checked at the end.
set frozen_places [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
        dict set frozen_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
}

# Count the frozen cells that left their place
proc count_moved {label} {
    global frozen_places
    set block [ord::get_db_block]
    set moved 0
    dict for {name place} $frozen_places {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
            incr moved
        }
    }
    puts "$label: $moved frozen cells moved"
}

# Read the cone of the new logic
# Lines: start NET kept|register WHERE, cell NAME MASTER PIN=NET..., end INSTANCE PIN NET.
set starts [dict create]
set cone_cells {}
set ends {}
set cone [open $::env(ECO_CONE)]
while {[gets $cone line] >= 0} {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
        start {
            dict set starts [lindex $words 1] [lrange $words 2 3]
        }
        cell {
            lappend cone_cells [lrange $words 1 end]
        }
        end {
            lappend ends [lrange $words 1 3]
        }
    }
}
close $cone
puts "cone: [llength $cone_cells] cells from [dict size $starts] start nets to [llength $ends] end pins"

# Let the router keep the frozen routes
remove_fillers
global_route -start_incremental

# Find the start nets in the routed database
# A kept sum net is the net that reached its partial-sum write pin in the frozen
# layout, ahead of any buffers, which keep its value. A register output is found by the register's name.
proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return ""
}

set net_map [dict create]
dict for {name start} $starts {
    lassign $start kind where
    if {$kind eq "kept"} {
        if {![regexp {^u_psum/sum\[(\d+)\]\[(\d+)\]$} $name -> lane bit]} {
            error "kept net $name is no partial sum"
        }
        set macro [$block findInst "u_psum/g_ram\[[expr {$lane / 2}]\].u_ram/u_macro"]
        set net [[$macro findITerm "wdata_in\[[expr {32 * ($lane % 2) + $bit}]\]"] getNet]
        set driver [driver_iterm $net]
        while {$driver ne "" && [is_buffer [$driver getInst]]} {
            set net [[input_iterm [$driver getInst]] getNet]
            set driver [driver_iterm $net]
        }
        if {$driver eq ""} {
            error "the write pin of $name has no driver"
        }
    } else {
        set register [join [lrange [split $where /] 0 end-1] /]
        set pin [lindex [split $where /] end]
        set inst [$block findInst $register]
        if {$inst eq "NULL"} {
            error "register $register is not in the routed database"
        }
        set net [[$inst findITerm $pin] getNet]
    }
    dict set net_map $name $net
}
puts "found [dict size $net_map] start nets"

# Add the new cells and their nets
set new_cells {}
set is_new [dict create]
set changed_nets [dict create]
foreach item $cone_cells {
    set connections [lassign $item name master_name]
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master eco_$name]
    lappend new_cells $inst
    dict set is_new $inst 1
    foreach connection $connections {
        lassign [split $connection =] pin net_name
        if {![dict exists $net_map $net_name]} {
            dict set net_map $net_name [odb::dbNet_create $block eco_$net_name]
        }
        set net [dict get $net_map $net_name]
        [$inst findITerm $pin] connect $net
        dict set changed_nets [$net getName] $net
    }
}
puts "added [llength $new_cells] cells"

# Move the ends onto the new logic
set old_nets {}
foreach item $ends {
    lassign $item inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "end $inst_name is not in the routed database"
    }
    set iterm [$inst findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $net_map $net_name]
}
foreach net [lsort -unique $old_nets] {
    dict set changed_nets [$net getName] $net
}

# Remove the buffers that lost every load
# Only buffers between a frozen adder and its old ends are taken out.
proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set removed 0
set queue [lsort -unique [lmap net $old_nets {$net getName}]]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set driver [driver_iterm $net]
    if {[load_count $net] || $driver eq "" || ![is_buffer [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    set input [[input_iterm $inst] getNet]
    dict unset frozen_places [$inst getName]
    dict unset changed_nets [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict set changed_nets [$input getName] $input
    lappend queue [$input getName]
    incr removed
}
puts "removed $removed buffers that lost every load"

# Place the new cells
# Each new cell starts at the mean of the placed pins on its nets, repeated so that
# cells behind other new cells follow them; the detailed placer then finds the nearest
# free sites. Every frozen cell stays locked until the repairs are placed too.
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
                    continue
                }
                lassign [$other getAvgXY] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Keep the new cells off the macro pin edges
# The register files' pins are entered along M4 from the channel, and the new cells
# bunch against the partial-sum pin edges, where the router then runs out of tracks.
# A strip of this width in um outside every pin edge is closed to them while they are
# legalized, and opened again before the placement is checked.
set eco_pin_edge_clearance 1.0
proc close_pin_edges {} {
    global block dbu eco_pin_edge_clearance
    set strips {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set pin_x [lindex [[lindex [$inst getITerms] 0] getAvgXY] 1]
        set width [expr {round($eco_pin_edge_clearance * $dbu)}]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            lappend strips [odb::dbBlockage_create $block [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
        } else {
            lappend strips [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
        }
    }
    return $strips
}
set edge_strips [close_pin_edges]
detailed_placement
foreach strip $edge_strips {
    odb::dbBlockage_destroy $strip
}
global_connect
check_placement
count_moved "placed"

# Route the changed nets globally
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $layout_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing "ECO placed"
report_accumulate "ECO placed"
report_checks -path_delay max -corner slow -fields {capacitance slew fanout} > $layout_dir/eco_placed_worst.rpt
write_db $layout_dir/eco_0_placed.odb

# Repair the new paths
# The frozen cells are kept from sizing and moves, so repair sizes or buffers new cells
# only. Every added buffer counts against the ECO's limit on instances, so sizing goes
# first.
global_route -start_incremental
set frozen_cells [lmap inst $locked {sta::db_to_sta_inst $inst}]
set_dont_touch $frozen_cells
repair_design
count_moved "design repaired"
repair_setup_in_place -sequence {size vt_swap swap}
repair_setup_in_place -skip_buffer_removal -skip_gate_cloning
count_moved "setup repaired"
# The frozen block pads hold by 10 ps to cover the change from global routes to the
# extracted route. Only the new paths change here, so 5 ps is kept in hand there, and
# frozen ends that meet hold get no further padding.
set eco_hold_margin 5
unset_dont_use $hold_delay_cells
repair_missed_hold $eco_hold_margin
set_dont_use $hold_delay_cells
unset_dont_touch $frozen_cells
count_moved "hold repaired"
set edge_strips [close_pin_edges]
detailed_placement
foreach strip $edge_strips {
    odb::dbBlockage_destroy $strip
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $frozen_places [$inst getName]]} {
                odb::dbWire_destroy $wire
                break
            }
        }
    }
}
count_moved "repairs placed"
global_route -end_incremental -congestion_report_file $layout_dir/eco_congestion_repaired.rpt
count_moved "routed globally"
estimate_parasitics -global_routing
report_corner_timing "ECO repaired"
report_accumulate "ECO repaired"

# Count what the ECO changed
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $frozen_places $name]} {
        incr added
        continue
    }
    lassign [dict get $frozen_places $name] x y orient frozen_master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
        puts "moved: $name $master from $x $y $orient to [$inst getLocation] [$inst getOrient]"
    }
    if {$master ne $frozen_master} {
        incr resized
    }
}
puts "ECO cells: $added added, $moved moved, $resized resized, $removed removed"

# Write the placed ECO
write_db $layout_dir/eco_placed.odb
