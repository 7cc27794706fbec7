# Spare cell groups

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site [expr {round($site_width * $dbu)}]
set height [expr {round($row_height * $dbu)}]

# Measure one group
set spare_masters {}
set group_width 0
foreach {role name} $spare_group {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare master $name not found"
    }
    dict set spare_masters $role $master
    incr group_width [$master getWidth]
}

# Collect the flops as placed
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend flops [$inst getLocation]
    }
}

# Collect the free row spans
# Rows stop at the macro halos, and taps and macros are fixed, so a group may take any
# run of free sites within a row.
set blocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}

# Index the blocked spans by row
set row_blocked [dict create]
proc block_span {box} {
    global rows row_blocked
    lassign $box x0 y0 x1 y1
    foreach row $rows {
        set y [lindex $row 1]
        if {$y0 < $y + $::height && $y1 > $y} {
            dict lappend row_blocked $y [list $x0 $x1]
        }
    }
}
foreach box $blocked {
    block_span $box
}

proc span_is_free {x0 y x1} {
    global row_blocked
    if {![dict exists $row_blocked $y]} {
        return 1
    }
    foreach span [dict get $row_blocked $y] {
        lassign $span bx0 bx1
        if {$bx0 < $x1 && $bx1 > $x0} {
            return 0
        }
    }
    return 1
}

# Find the free span nearest a centre
# Returns the row's x, y and orientation, or nothing where no span lies within reach.
proc nearest_span {cx cy reach} {
    global rows site group_width
    set best {}
    set best_cost $reach
    foreach row $rows {
        lassign $row rx0 ry rx1 orient
        set dy [expr {abs($ry + $::height / 2 - $cy)}]
        if {$dy >= $best_cost || $rx1 - $rx0 < $group_width} {
            continue
        }
        set x [expr {$rx0 + round(double($cx - $group_width / 2 - $rx0) / $site) * $site}]
        set x [expr {max($rx0, min($x, $rx1 - $group_width))}]
        for {set step 0} {$step * $site < $best_cost - $dy} {incr step} {
            foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
                if {$candidate < $rx0 || $candidate + $group_width > $rx1} {
                    continue
                }
                set cost [expr {$dy + abs($candidate + $group_width / 2 - $cx)}]
                if {$cost < $best_cost && [span_is_free $candidate $ry [expr {$candidate + $group_width}]]} {
                    set best [list $candidate $ry $orient]
                    set best_cost $cost
                }
            }
            if {[llength $best]} {
                break
            }
        }
    }
    return $best
}

# Choose the group sites
# Candidate centres lie on a grid over the core. Each round takes the centre that covers
# the most flops not yet covered, until every flop is covered.
set core [$block getCoreArea]
set grid [expr {round($spare_grid * $dbu)}]
set cover [expr {round($spare_cover * $dbu)}]
set candidates {}
for {set cx [expr {[$core xMin] + $grid / 2}]} {$cx < [$core xMax]} {incr cx $grid} {
    for {set cy [expr {[$core yMin] + $grid / 2}]} {$cy < [$core yMax]} {incr cy $grid} {
        set span [nearest_span $cx $cy [expr {$grid}]]
        if {![llength $span]} {
            continue
        }
        lassign $span x y
        set centre [list [expr {$x + $group_width / 2}] [expr {$y + $height / 2}]]
        set covered {}
        set index 0
        foreach flop $flops {
            lassign $flop fx fy
            if {abs($fx - [lindex $centre 0]) + abs($fy - [lindex $centre 1]) <= $cover} {
                lappend covered $index
            }
            incr index
        }
        lappend candidates [list $span $covered]
    }
}
puts "spare cells: [llength $flops] flops, [llength $candidates] candidate sites"

set uncovered [dict create]
for {set index 0} {$index < [llength $flops]} {incr index} {
    dict set uncovered $index 1
}
set chosen {}
while {[dict size $uncovered]} {
    set best -1
    set best_count 0
    set position 0
    foreach candidate $candidates {
        set count 0
        foreach index [lindex $candidate 1] {
            if {[dict exists $uncovered $index]} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $position
            set best_count $count
        }
        incr position
    }
    if {$best < 0} {
        error "spare cells: [dict size $uncovered] flops lie beyond every candidate site"
    }
    lassign [lindex $candidates $best] span covered
    # A chosen span blocks the ones that overlap it.
    lassign $span x y
    if {![span_is_free $x $y [expr {$x + $group_width}]]} {
        set candidates [lreplace $candidates $best $best]
        continue
    }
    block_span [list $x $y [expr {$x + $group_width}] [expr {$y + $height}]]
    lappend chosen $span
    foreach index $covered {
        dict unset uncovered $index
    }
}

# Place the groups
# Groups are fixed before legalization, so the other cells settle around them and no
# later stage moves them. The gates and tie cells are kept from repair and sizing. The
# flop stays free, because the clock tree builder stops on a dont_touch flop.
set number 0
set created {}
foreach span [lsort -index 1 -integer [lsort -index 0 -integer $chosen]] {
    lassign $span x y orient
    set prefix [format "spare_%02d" $number]
    set low [odb::dbNet_create $block ${prefix}_low]
    foreach {role name} $spare_group {
        set master [dict get $spare_masters $role]
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                continue
            }
            if {$role eq "tie" && [$iterm isOutputSignal]} {
                $iterm connect $low
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        if {$role ne "dff"} {
            $inst setDoNotTouch 1
        }
        lappend created $inst
        incr x [$master getWidth]
    }
    $low setDoNotTouch 1
    incr number
}
global_connect
set area 0.0
foreach inst $created {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spare cells: %d groups, %d cells, %.2f um2" $number [llength $created] $area]
