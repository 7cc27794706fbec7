# Global placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_scan_swap
read_sdc $::env(FUNC_SDC)
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Find the wall
set columns [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set key [$box xMin]
    if {[dict exists $columns $key]} {
        lassign [dict get $columns $key] x0 y0 x1 y1
        dict set columns $key [list $x0 [expr {min($y0, [$box yMin])}] $x1 [expr {max($y1, [$box yMax])}]]
    } else {
        dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set wall_top 0
foreach {key column} $columns {
    set wall_top [expr {max($wall_top, [lindex $column 3])}]
}

# Thin out the channels
# The gaps in the wall and the room under the hanging columns are held to the channel
# density while the placer spreads the cells, which leaves room for the hold buffers
# at the macro inputs. The limits are lifted again after placement.
set channel_blockages {}
set previous_x [$core xMin]
set core_bottom [$core yMin]
foreach key [lsort -integer [dict keys $columns]] {
    lassign [dict get $columns $key] x0 y0 x1 y1
    if {$x0 > $previous_x} {
        lappend channel_blockages [list $previous_x $core_bottom $x0 $wall_top]
    }
    if {$y0 > $core_bottom} {
        lappend channel_blockages [list $x0 $core_bottom $x1 $y0]
    }
    set previous_x $x1
}
if {[$core xMax] > $previous_x} {
    lappend channel_blockages [list $previous_x $core_bottom [$core xMax] $wall_top]
}
set density_percent [expr {round(100 * $channel_place_density / $place_density)}]
set blockages {}
foreach box $channel_blockages {
    set region [lmap value $box {expr {double($value) / $dbu}}]
    lappend blockages [create_blockage -region $region -max_density $density_percent]
}
puts "[llength $blockages] channel blockages at $density_percent%"

# Set the camera bus at the edges
# Each stage of u_cam_pipe connects to ports on opposite edges, so the placer would pull
# both into the middle. Each flop is set beside its own pin instead, the first stage on
# the west edge and the second on the east edge, so the bus crosses the block as one
# buffered wire. They stay fixed while the cells are spread.
set band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $wall_top && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
        lappend band_rows [list [$box yMin] [$row getOrient]]
    }
}
set band_rows [lsort -integer -index 0 $band_rows]
set endcap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
set site [expr {round($site_width * $dbu)}]
set edge_flops {}
foreach {stage side port_prefix} {stage1 west cam_in stage2 east cam_out} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_cam_pipe/${stage}_(\\w+)\\\[(\\d+)\\\]" [plain_name $inst] -> field bit]} {
            set port [$block findBTerm "${port_prefix}_$field\[$bit\]"]
            set pin_box [$port getBBox]
            lappend flops [list $inst [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        }
    }
    set used [lrepeat [llength $band_rows] 0]
    foreach item [lsort -integer -index 1 $flops] {
        lassign $item inst pin_y
        # Take the nearest row with a free slot, searching outwards
        set nearest 0
        set best -1
        foreach row $band_rows index [lsearch -all $band_rows *] {
            set distance [expr {abs([lindex $row 0] - $pin_y)}]
            if {$best < 0 || $distance < $best} {
                set best $distance
                set nearest $index
            }
        }
        for {set step 0} {$step < [llength $band_rows]} {incr step} {
            set index [expr {$nearest + (($step % 2) ? -($step + 1) / 2 : $step / 2)}]
            if {$index >= 0 && $index < [llength $band_rows] && [lindex $used $index] < 2} {
                break
            }
        }
        set slot [lindex $used $index]
        lset used $index [expr {$slot + 1}]
        lassign [lindex $band_rows $index] y orient
        set width [[$inst getMaster] getWidth]
        set width [expr {int(ceil(double($width) / $site)) * $site}]
        if {$side eq "west"} {
            set x [expr {[$core xMin] + $endcap_width + $slot * $width}]
        } else {
            set x [expr {[$core xMax] - $endcap_width - ($slot + 1) * $width}]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend edge_flops $inst
    }
    puts "[llength $flops] flops of u_cam_pipe $stage set on the $side edge"
}

# Place the cells
# The macros and pins are fixed, so the placer only spreads the standard cells.
global_placement -timing_driven -density $place_density

# Free the camera flops and the channels
foreach inst $edge_flops {
    $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# Report timing
estimate_parasitics -placement
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end

write_stage 4_global_place
