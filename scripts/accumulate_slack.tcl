# Accumulate slack on given parasitics
# Reads one version's final DEF at SS alone, with the parasitics named by REPORT_SPEF,
# and reports the worst setup slack at the saturating accumulate's ends: the partial-sum
# macros' write data pins and the output stage's sum registers. The flow's own figures
# come from its extraction; this report reads any other, such as sign-off's.

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow settings.tcl]

set def $::env(REPORT_DEF)
set spef $::env(REPORT_SPEF)
set accumulate_ends {u_psum/*/u_macro/wdata_in* u_output/sum_in*/D}
foreach file [list $def $spef] {
    if {![file readable $file] || [file size $file] == 0} {
        puts "FAIL  accumulate slack: no $file"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
# One corner in the session, so that no other corner's delays mix in
define_corners slow
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
read_def $def
read_spef -corner slow $spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

puts "accumulate slack: $def with $spef at SS"
set failed 0
foreach pattern $accumulate_ends {
    set pins [get_pins -hierarchical $pattern]
    if {[llength $pins] == 0} {
        puts "FAIL  accumulate slack: no pin matches $pattern"
        incr failed
        continue
    }
    set slacks [lmap pin $pins {get_property $pin slack_max}]
    set worst [tcl::mathfunc::min {*}$slacks]
    set worst_pin [lindex $pins [lsearch -exact $slacks $worst]]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        puts "FAIL  accumulate slack: $pattern has no timed path (worst $worst)"
        incr failed
        continue
    }
    puts [format "accumulate slack: %s, %d pins, worst setup %.1f ps at %s" \
        $pattern [llength $pins] $worst [get_full_name $worst_pin]]
    report_checks -path_delay max -to $worst_pin -fields {capacitance slew fanout} -digits 1
}
if {$failed} {
    puts "FAIL  accumulate slack: $failed end patterns without a figure"
    exit 1
}
puts "accumulate slack: reported"
