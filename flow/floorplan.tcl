# Floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(DESIGN_NETLIST)
link_design $design_top
read_sdc $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum cell areas
# Flops count at the size of their scan twin, which replaces them before placement.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Size the core
# The core is the die less one row at the north and south edges. Macros stand flush with
# the die's south edge, below the first row, so they are placed in the database, since
# the macro placer keeps to the core. Pins sit on the die's edges. Before RTL freeze the starting
# utilization and aspect sized it; since then the outline is held, and the starting
# utilization that it gives is reported.
if {[info exists frozen_outline]} {
    lassign $frozen_outline die_width die_height
    set core_height [expr {$die_height - 2 * $core_margin}]
} else {
    set core_area [expr {$macro_area + $cell_area / $core_utilization}]
    set core_width [expr {sqrt($core_area * $core_aspect)}]
    set core_height [expr {$core_width / $core_aspect}]
    set core_height [expr {ceil($core_height / $row_height) * $row_height}]
    set width_step [expr {8 * $site_width}]
    set die_width [expr {ceil($core_width / $width_step) * $width_step}]
    set die_height [expr {$core_height + 2 * $core_margin}]
}
set core_width $die_width
set core_bottom $core_margin
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_bottom $core_width [expr {$core_bottom + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, aspect %.3f, core %.3f x %.3f um, macros %.1f um2, cells with scan %.1f um2" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $macro_area $cell_area]

# Find the wall columns
set wall_height 0.0
set column_width 0.0
set columns {}
foreach column $wall_columns {
    lassign $column name master_name pattern facing hang range
    set master [$db findMaster $master_name]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set members {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [plain_name $inst]]} {
            lappend members [$inst getName]
        }
    }
    set members [lrange [lsort -dictionary $members] {*}$range]
    if {![llength $members]} {
        error "no $master_name matches $pattern for column $name"
    }
    set stack_height [expr {$height * [llength $members] + $macro_stack_gap * ([llength $members] - 1)}]
    set wall_height [expr {max($wall_height, $stack_height)}]
    set column_width [expr {$column_width + $width}]
    lappend columns [list $name $members $facing $hang $width $height $stack_height]
}

# Share out the channels
# A channel opens wherever a column's pins face east or the next column's face west.
set free_width [expr {$core_width - $column_width}]
set weight_sum [tcl::mathop::+ {*}$channel_weights]
set channel_widths [lmap weight $channel_weights {
    expr {floor($free_width * $weight / $weight_sum / $site_width) * $site_width}
}]
set channel_spans {}
set x 0.0
set channel 0
foreach column $columns next [lrange $columns 1 end] {
    lassign $column name members facing hang width height stack_height
    if {$next eq ""} {
        set x [expr {$core_width - $width}]
    }
    set orientation [expr {$facing eq "east" ? "MY" : "R0"}]
    set y [expr {$hang eq "top" ? $wall_height - $stack_height : 0.0}]
    foreach member $members {
        set macro [$block findInst $member]
        $macro setOrient $orientation
        $macro setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        set y [expr {$y + $height + $macro_stack_gap}]
    }
    set x [expr {$x + $width}]
    if {$next ne "" && ($facing eq "east" || [lindex $next 2] eq "west")} {
        set channel_width [lindex $channel_widths $channel]
        lappend channel_spans [list $x [expr {$x + $channel_width}]]
        set x [expr {$x + $channel_width}]
        incr channel
    }
}
if {[llength $channel_spans] != [llength $channel_weights]} {
    error "wall has [llength $channel_spans] channels, settings give [llength $channel_weights]"
}
set wall_top [expr {ceil($wall_height / $row_height) * $row_height}]
foreach span $channel_spans {
    puts [format "channel %.3f to %.3f um" {*}$span]
}

# Fix the macros
# Each macro gets a halo, so that its pins keep room and no row runs up against it.
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
    }
}

# Report the starting utilization
# Only the part of each macro inside the core counts against the core.
set core [$block getCoreArea]
set macro_core_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        set macro_core_area [expr {$macro_core_area + double([$box getDX]) * max($height, 0) / $dbu / $dbu}]
    }
}
set starting_utilization [expr {$cell_area / ($core_width * $core_height - $macro_core_area)}]
puts [format "starting utilization %.1f%% (target %.0f%%)" [expr {100 * $starting_utilization}] [expr {100 * $core_utilization}]]

# Place pins along one stretch of an edge
proc place_edge_pins {patterns edge from to} {
    global die_width die_height pin_layer_horizontal pin_layer_vertical pin_pitch
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    set count [llength $names]
    set step [expr {($to - $from) / max($count, 1)}]
    if {$step < $pin_pitch} {
        error "$count pins do not fit between $from and $to on the $edge edge"
    }
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            north { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position $die_height] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position 0] -force_to_die_boundary }
            west  { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $position] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $position] -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

# Place north pins
set half_width [expr {$core_width / 2}]
place_edge_pins $north_west_ports north 2.0 [expr {$half_width - 2.0}]
place_edge_pins $north_east_ports north [expr {$half_width + 2.0}] [expr {$core_width - 2.0}]

# Place west and east pins
# The camera bus and the ring cross at the height of the logic band.
set band_low [expr {$wall_top + 2.0}]
set band_high [expr {$die_height - 2.0}]
place_edge_pins $west_ports west $band_low $band_high
place_edge_pins $east_ports east $band_low $band_high

# Place south pins
# Scan ports go to the channel mouth nearest the strip of their chain.
set south_ports [dict create {*}$south_channel_ports]
set core_chains [expr {$scan_chain_count - 1}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain == $ring_scan_chain} {
        set nearest 0
    } else {
        set strip_middle [expr {($chain + 0.5) * $core_width / $core_chains}]
        set nearest 0
        set best 1e9
        foreach span $channel_spans index [lsearch -all $channel_spans *] {
            set distance [expr {abs(([lindex $span 0] + [lindex $span 1]) / 2 - $strip_middle)}]
            if {$distance < $best} {
                set best $distance
                set nearest $index
            }
        }
    }
    dict lappend south_ports $nearest "scan_in\[$chain\]" "scan_out\[$chain\]"
}
dict for {index ports} $south_ports {
    lassign [lindex $channel_spans $index] from to
    place_edge_pins $ports south [expr {$from + $macro_halo_x}] [expr {$to - $macro_halo_x}]
}

# Insert taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y

# Measure row space
set band_rows 0.0
set channel_rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    if {[$box yMin] >= $wall_top * $dbu} {
        set band_rows [expr {$band_rows + $area}]
    } else {
        set channel_rows [expr {$channel_rows + $area}]
    }
}
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set master [$inst getMaster]
        set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# Plan the densities
# The channels take the registers on macro pins and the logic that drives macro inputs
# (the accumulate adders ahead of the partial-sum write ports), and the placer fills them
# up to their target density with band logic where that is less. The band takes the rest.
proc planned_area {master} {
    global db dbu
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    }
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set channel_insts [dict create]
set queue {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[[$cell getMaster] isBlock]} {
                continue
            }
            if {[$iterm isInputSignal] || [[$cell getMaster] isSequential]} {
                lappend queue $cell
            }
        }
    }
}
while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $channel_insts [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    dict set channel_insts [$inst getName] [planned_area $master]
    if {[$master isSequential] || [string match TIE* [$master getName]]} {
        continue
    }
    # Walk back through combinational drivers of a macro input
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
                lappend queue [$other getInst]
            }
        }
    }
}
set macro_side_area [tcl::mathop::+ 0.0 {*}[dict values $channel_insts]]
puts [format "macro-side cells %d, %.1f um2" [dict size $channel_insts] $macro_side_area]
set channel_cells [expr {max($macro_side_area, $channel_density_target * $channel_rows)}]
set band_cells [expr {$cell_area - $channel_cells}]
set channel_density [expr {$channel_cells / $channel_rows}]
set band_density [expr {$band_cells / $band_rows}]
set utilization [expr {$cell_area / ($channel_rows + $band_rows)}]
puts [format "rows: band %.1f um2, channels %.1f um2, taps %.1f um2" $band_rows $channel_rows $tap_area]
puts [format "utilization %.1f%%, channel density %.1f%%, band density %.1f%% (limit %.0f%%)" \
    [expr {100 * $utilization}] [expr {100 * $channel_density}] [expr {100 * $band_density}] [expr {100 * $band_density_limit}]]
if {$band_density > $band_density_limit} {
    error [format "band density %.1f%% is over %.0f%%" [expr {100 * $band_density}] [expr {100 * $band_density_limit}]]
}

write_stage 1_floorplan
