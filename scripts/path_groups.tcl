# Setup paths by unit
# Reads one stage of a layout and reports, at SS, the worst setup path to every
# endpoint within PATH_WINDOW ps of failing, grouped by the units of its start and its
# end, with a histogram of those endpoints' slack in bins of 25 ps down to -150 ps.
# A unit is the first level of an instance's name (u_output, u_psum) or "port". Before
# the clock tree the clocks are ideal; from the tree on they are propagated.

source [file join [file dirname [info script]] .. flow setup.tcl]

set stage $::env(PATH_STAGE)
set window [expr {[info exists ::env(PATH_WINDOW)] ? $::env(PATH_WINDOW) : 50}]
if {![file readable $layout_dir/$stage.odb]} {
    puts "FAIL  path groups: no $layout_dir/$stage.odb"
    exit 1
}
read_stage $stage
set stage_number [lindex [split $stage _] 0]
if {$stage_number >= 7} {
    set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
set_wire_values
if {$stage_number >= 7} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    return [lindex [split $name /] 0]
}

set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $window]
if {![llength $ends]} {
    puts "FAIL  path groups: no endpoint within $window ps at SS"
    exit 1
}

# Histogram
set edges {-150 -125 -100 -75 -50 -25 0 25 50}
foreach edge $edges {
    set count($edge) 0
}
set groups [dict create]
set worst_total 0.0
set failing 0
foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
        puts "FAIL  path groups: unread slack '$slack'"
        exit 1
    }
    set key [list [unit_of [get_property $end startpoint]] [unit_of [get_property $end endpoint]]]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0 1e9 {}]
    }
    lassign [dict get $groups $key] total failed worst worst_end
    incr total
    if {$slack < 0} {
        incr failed
        incr failing
        set worst_total [expr {$worst_total + $slack}]
    }
    if {$slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [get_property $end endpoint]]
    }
    dict set groups $key [list $total $failed $worst $worst_end]
    foreach edge $edges {
        if {$slack < $edge} {
            incr count($edge)
            break
        }
    }
}

puts [format "path groups: %s at SS, %d endpoints within %s ps, %d failing, total negative slack %.1f ps" \
    $stage [llength $ends] $window $failing $worst_total]
puts "slack histogram (ps, endpoints):"
set previous -inf
set counted 0
foreach edge $edges {
    puts [format "  %8s to %5s  %6d" $previous $edge $count($edge)]
    set previous $edge
    incr counted $count($edge)
}
puts [format "  %8s to %5s  %6d" $previous $window [expr {[llength $ends] - $counted}]]
puts [format "%-14s %-14s %8s %8s %10s  %s" start end paths failing "worst ps" "worst endpoint"]
set rows {}
dict for {key value} $groups {
    lappend rows [list {*}$key {*}$value]
}
foreach row [lsort -real -index 4 $rows] {
    lassign $row start end total failed worst worst_end
    puts [format "%-14s %-14s %8d %8d %10.1f  %s" $start $end $total $failed $worst $worst_end]
}

# The worst path of each group with failing endpoints
foreach row [lsort -real -index 4 $rows] {
    lassign $row start end total failed worst worst_end
    if {$failed == 0} {
        continue
    }
    puts "worst path $start -> $end"
    set target [expr {[string first / $worst_end] < 0 ? [get_ports $worst_end] : [get_pins $worst_end]}]
    report_checks -path_delay max -corner slow -to $target -fields {capacitance slew fanout} -digits 1
}
puts "path groups: reported"
