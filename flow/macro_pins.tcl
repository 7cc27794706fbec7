# Macro pin edges

# Keep vias off the macro pin edges
# The register files have a pin on every third M4 track, close beside their supply
# straps. A V4 dropped onto such a pin leaves its M4 enclosure too near the strap or the
# obstruction, so the pins are entered along M4 from the channel instead. The strips are
# removed again once the route stands. Returns the strips.
proc add_macro_pin_via_keepouts {block keepout} {
    set dbu [$block getDefUnits]
    set layer [[ord::get_db_tech] findLayer V4]
    lassign $keepout outside inside
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set pin_x [lindex [[lindex [$inst getITerms] 0] getAvgXY] 1]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set x1 [expr {[$box xMin] - round($outside * $dbu)}]
            set x2 [expr {[$box xMin] + round($inside * $dbu)}]
        } else {
            set x1 [expr {[$box xMax] - round($inside * $dbu)}]
            set x2 [expr {[$box xMax] + round($outside * $dbu)}]
        }
        lappend keepouts [odb::dbObstruction_create $block $layer $x1 [$box yMin] $x2 [$box yMax]]
    }
    puts "[llength $keepouts] V4 keep-out strips along the macro pin edges"
    return $keepouts
}
