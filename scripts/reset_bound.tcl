# Reset bound report

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow settings.tcl]

set stage $::env(REPORT_STAGE)
set spef $::env(REPORT_SPEF)
set reset_ports {rst_n ring_rst_n}

# Read the routed layout at SS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $stage
read_spef $spef

# Count the endpoints of each reset port and the ones its bound reaches
# Unconstrained paths are asked for too, so an endpoint that the bound misses shows.
set failures 0
foreach mode {func shift} sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach port $reset_ports {
        set paths [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
            -group_path_count 100000 -endpoint_path_count 1]
        set bounded 0
        foreach path $paths {
            set endpoint [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {$slack < 1e29} {
                incr bounded
                puts [format "  %-50s %8.1f ps" $endpoint $slack]
            } else {
                puts "FAIL  $mode: $endpoint from $port has no bound"
                incr failures
            }
        }
        puts "$mode: $port reaches [llength $paths] endpoints, $bounded bounded"
        if {![llength $paths]} {
            puts "FAIL  $mode: $port reaches no endpoint"
            incr failures
        }
    }
}
puts "$failures endpoints without a bound"
exit [expr {$failures > 0}]
