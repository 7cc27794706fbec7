# Metal-only change: connect the spare cells

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(METAL_START)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Index the instances by plain name
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [plain_name $inst] $inst
}
proc find_iterm {path} {
    global instances
    regexp {^(.*)/([^/]+)$} $path -> name pin
    if {![dict exists $instances $name]} {
        error "metal change: no instance $name"
    }
    set iterm [[dict get $instances $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal change: no pin $path"
    }
    return $iterm
}

# Read the mapped change
# Inputs name the register pins whose nets the change taps, the output names the pin
# that it drives, and each gate is a spare master with its connections.
set inputs [dict create]
set gates {}
set output ""
set table [open $::env(METAL_TABLE)]
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    set words [split $line " "]
    switch [lindex $words 0] {
        input {
            dict set inputs [lindex $words 1] [find_iterm [lindex $words 2]]
        }
        output {
            set output [list [lindex $words 1] [find_iterm [lindex $words 2]]]
        }
        gate {
            lappend gates [lrange $words 1 end]
        }
        default {
            error "metal change: unread line '$line'"
        }
    }
}
close $table
puts "metal change: [llength $gates] gates, [dict size $inputs] input nets"

# Find the free spares
# A spare is free while its output is open.
set xs {}
set ys {}
foreach iterm [concat [dict values $inputs] [list [lindex $output 1]]] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [plain_name $inst] -> group]} {
        continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
            set open 0
        }
    }
    if {!$open} {
        continue
    }
    lappend free $inst
}

# Connect each gate to a spare of its master
set nets [dict create]
foreach {name iterm} $inputs {
    dict set nets $name [$iterm getNet]
}
set changed [dict create]
set branches [dict create]
set used {}
proc net_for {name} {
    global nets block changed
    if {![dict exists $nets $name]} {
        set net [odb::dbNet_create $block metal_[string trim $name _]]
        dict set nets $name $net
        dict set changed [$net getName] $net
    }
    return [dict get $nets $name]
}
# Each gate takes the free spare of its master nearest the places that its nets
# already have: the registers it reads, the spares already given to its other nets,
# and the register it drives.
set places [dict create]
foreach {name iterm} $inputs {
    dict set places $name [list [[$iterm getInst] getLocation]]
}
dict set places [lindex $output 0] [list [[[lindex $output 1] getInst] getLocation]]
foreach gate $gates {
    set master [lindex $gate 1]
    set xs {}
    set ys {}
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin name
        if {[dict exists $places $name]} {
            foreach place [dict get $places $name] {
                lappend xs [lindex $place 0]
                lappend ys [lindex $place 1]
            }
        }
    }
    if {[llength $xs]} {
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    } else {
        set x $target_x
        set y $target_y
    }
    set chosen ""
    set best ""
    foreach inst $free {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$chosen eq "" || $distance < $best} {
            set chosen $inst
            set best $distance
        }
    }
    if {$chosen ne ""} {
        set free [lsearch -all -inline -not -exact $free $chosen]
        foreach connection [lrange $gate 2 end] {
            lassign [split $connection =] pin name
            dict lappend places $name [$chosen getLocation]
        }
    }
    if {$chosen eq ""} {
        error "metal change: no free spare $master for gate [lindex $gate 0]"
    }
    # The spares and their tie nets are dont_touch, which bars every edit.
    $chosen setDoNotTouch 0
    foreach connection [lrange $gate 2 end] {
        lassign [split $connection =] pin name
        set iterm [$chosen findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            set kept [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $kept
            dict set changed [$old getName] $old
        }
        set net [net_for $name]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $kept
        if {[dict exists $inputs $name]} {
            dict lappend branches [$net getName] [plain_name $chosen]/$pin
        }
    }
    $chosen setDoNotTouch 1
    lappend used [plain_name $chosen]
    puts "metal change: gate [lindex $gate 0] on [plain_name $chosen]"
}

# Move the register's input to the new logic
lassign $output name iterm
set old [$iterm getNet]
$iterm disconnect
dict set changed [$old getName] $old
$iterm connect [net_for $name]

# Write the connected database and the lists
# Nets that only gained spare inputs keep their wires and gain branches; every other
# net that the change touched is routed again.
file mkdir $layout_dir
set changes [open $layout_dir/metal_changes.txt w]
puts $changes "# Nets of the metal-only change: reroute NET, or branch NET PIN ..."
foreach name [lsort [dict keys $changed]] {
    if {![dict exists $branches $name]} {
        puts $changes "reroute $name"
    }
}
foreach name [lsort [dict keys $branches]] {
    puts $changes "branch $name [join [dict get $branches $name] { }]"
}
close $changes
set spares [open $layout_dir/spares_used.txt w]
puts $spares [join [lsort $used] "\n"]
close $spares
puts "metal change: [llength $used] spares used, [dict size $changed] nets rerouted, [dict size $branches] nets branched"
write_def $layout_dir/metal_connected.def
write_db $layout_dir/metal_connected.odb
