# Route changed nets with every other net held

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] macro_pins.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
read_def $::env(HELD_ROUTE_DEF)

set block [ord::get_db_block]
set label $::env(HELD_ROUTE_LABEL)

# Read the changed nets
# A list names the nets to route again and the nets that only gain pins. Without one,
# every net that has pins to join and no wire is routed.
set reroute {}
set branches [dict create]
if {[info exists ::env(HELD_ROUTE_CHANGES)]} {
    set changes [open $::env(HELD_ROUTE_CHANGES)]
    foreach line [split [read $changes] "\n"] {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        set words [split $line " "]
        set net [$block findNet [lindex $words 1]]
        if {$net eq "NULL"} {
            error "$label: no net [lindex $words 1]"
        }
        switch [lindex $words 0] {
            reroute {
                lappend reroute $net
            }
            branch {
                dict set branches $net [lrange $words 2 end]
            }
            default {
                error "$label: unread line '$line'"
            }
        }
    }
    close $changes
} else {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend reroute $net
        }
    }
}
puts "$label: [llength $reroute] nets to route, [dict size $branches] to branch"

# Clear the nets to route again
foreach net $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Cut each branched net down to its new pins and its driver
# The old wires are put back beside the new branch when the routes are spliced, so
# here the branch only has to reach one pin that those wires already reach. The
# driver's output pin is taken, because the input pins of dense gates stand too close
# together for a second via. A pin that the router finds shut in by the net's own
# old wires is passed over for the old pin nearest the new ones.
set original_terms [dict create]
foreach {net pins} $branches {
    dict set original_terms $net [list [$net getITerms] [$net getBTerms]]
}
set refused {}
proc cut_branch {net pins} {
    global block label refused original_terms
    lassign [dict get $original_terms $net] iterms bterms
    foreach iterm $iterms {
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect $net
        }
    }
    foreach bterm $bterms {
        if {[$bterm getNet] eq "NULL"} {
            $bterm connect $net
        }
    }
    set xs {}
    set ys {}
    set new_iterms {}
    foreach pin $pins {
        regexp {^(.*)/([^/]+)$} $pin -> name pin_name
        set iterm [[$block findInst $name] findITerm $pin_name]
        lappend new_iterms $iterm
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set nearest ""
    set nearest_distance ""
    foreach iterm [$net getITerms] {
        set name [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
        if {$iterm in $new_iterms || $name in $refused} {
            continue
        }
        lassign [$iterm getAvgXY] found ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $iterm
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "$label: [$net getName] has no old pin left to branch from"
    }
    foreach iterm [$net getITerms] {
        set name [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && $name ni $refused} {
            set nearest $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {$iterm ne $nearest && $iterm ni $new_iterms} {
            $iterm disconnect
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
    }
    puts "$label: [$net getName] branches from [plain_name [$nearest getInst]]/[[$nearest getMTerm] getName]"
}
foreach {net pins} $branches {
    cut_branch $net $pins
}

# Hold every other net
# The router's incremental mode also rips up and reroutes neighbours and clock trunks,
# whatever their wire type. Each routed net is therefore turned into special wiring
# with its own shapes, which the router treats as fixed. The session's routing of
# these nets is never written back, so they keep their shapes exactly. A branched net
# keeps its old shapes as special wiring of its own but stays a routed net, so that
# its branch may join them and the other new routes keep clear of them.
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
proc hold_wire {net} {
    global shape iterator
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}
set held 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial]} {
        continue
    }
    if {[dict exists $branches $net]} {
        hold_wire $net
    } else {
        hold_wire $net
        $net setSpecial
    }
    incr held
}
puts "$label: $held nets held as special wiring"

# Route
lassign [split $::env(HELD_ROUTE_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(HELD_ROUTE_LAYERS)
global_route -congestion_report_file $layout_dir/${label}_congestion.rpt
set keepouts [add_macro_pin_via_keepouts $block $macro_pin_via_keepout]
set routing_output ""
while {[catch {with_output_to_variable routing_output {detailed_route -output_drc $layout_dir/${label}_drc.rpt \
            -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1}} message]} {
    # The error names only its code, so the pin is read from the router's output.
    puts $routing_output
    set found [regexp -all -inline {No access point for (\S+)/(\S+) } $routing_output]
    if {![llength $found]} {
        error $message
    }
    lassign [lrange $found end-2 end] -> name pin_name
    set pin [string map {\\ {}} $name]/$pin_name
    set owner ""
    foreach {net pins} $branches {
        if {$pin in [lmap iterm [$net getITerms] {string cat [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]}]} {
            set owner $net
        }
    }
    if {$owner eq "" || $pin in $refused} {
        error $message
    }
    lappend refused $pin
    puts "$label: $pin is shut in by its own net's wires, so [$owner getName] branches elsewhere"
    cut_branch $owner [dict get $branches $owner]
}
puts $routing_output

# Route again the new wires that meet each other
# A marker between two of the nets routed here is mended by routing both once more,
# with everything else fixed, up to three times. Markers against held wires or pins
# are left to the check of the spliced layout.
set routed_here [concat $reroute [dict keys $branches]]
set previous {}
for {set pass 1} {$pass <= 3} {incr pass} {
    write_route_markers $layout_dir/${label}_pass$pass.rpt
    set meeting [dict create]
    set report [open $layout_dir/${label}_pass$pass.rpt]
    while {[gets $report line] >= 0} {
        if {![regexp {srcs: (.*)} $line -> sources]} {
            continue
        }
        set nets {}
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name]} {
                set nets {}
                break
            }
            set net [$block findNet $name]
            if {$net eq "NULL" || $net ni $routed_here} {
                set nets {}
                break
            }
            lappend nets $net
        }
        if {[llength $nets] > 1} {
            foreach net $nets {
                dict set meeting [$net getName] $net
            }
        }
    }
    close $report
    puts "$label: [dict size $meeting] new routes meet before pass $pass"
    if {![dict size $meeting] || [lsort [dict keys $meeting]] eq $previous} {
        break
    }
    set previous [lsort [dict keys $meeting]]
    foreach net [dict values $meeting] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route -output_drc $layout_dir/${label}_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# Check the new routes
set unrouted 0
foreach net [concat $reroute [dict keys $branches]] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "$label: [$net getName] has no route"
        incr unrouted
    }
}
# The markers are only reported here. A branched net is cut down to a few pins in this
# session while its old wires still reach the others, which the checker reads as shorts
# and pieces, so the spliced layout is checked in the next stage.
write_route_markers $layout_dir/${label}_check.rpt
report_route_markers $layout_dir/${label}_check.rpt $label
if {$unrouted} {
    error "$label: $unrouted nets without a route"
}

# Write the routes and their list
set listing [open $layout_dir/${label}_nets.txt w]
puts $listing "# Nets routed by flow/held_route.tcl"
foreach net $reroute {
    puts $listing "reroute [$net getName]"
}
foreach {net pins} $branches {
    puts $listing "branch [$net getName] [join $pins { }]"
}
close $listing
write_def $layout_dir/${label}_routed.def
