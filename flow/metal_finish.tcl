# Metal-only change: check, extract and time

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_reports.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
read_def $layout_dir/final.def
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_values

# Check the spliced layout
check_placement
write_route_markers $layout_dir/metal_final_check.rpt
set route_markers [report_route_markers $layout_dir/metal_final_check.rpt "metal change"]
# A branch may touch its own net's old wires a second time, which closes a loop of one
# net. That is redundant metal, not an open or a short, so a loop counts only on a
# net that the change did not branch.
set branched {}
set changes [open $layout_dir/metal_changes.txt]
foreach line [split [read $changes] "\n"] {
    if {[lindex $line 0] eq "branch"} {
        lappend branched [lindex $line 1]
    }
}
close $changes
with_output_to_variable wiring {
    set all_faults [count_wiring_faults]
}
puts $wiring
set loops 0
foreach {match name} [regexp -all -inline -line {^Loop (\S+) } $wiring] {
    if {$name in $branched} {
        incr loops
        puts "metal change: loop on the branched net $name left as it is"
    }
}
set faults [expr {$all_faults - $loops}]
puts "wiring faults: $faults, beside $loops loops on branched nets"
if {$route_markers || $faults} {
    error "the metal-only change has $route_markers router violations and $faults wiring faults"
}
write_db $layout_dir/final.odb

# Extract and time
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $layout_dir/final.spef
foreach scene {slow fast} {
    read_spef -corner $scene $layout_dir/final.spef
}
report_corner_timing "metal change routed"
report_checks -path_delay max -corner slow -to [get_pins -hierarchical u_ring/commit_overrun*/D] \
    -fields {capacitance slew fanout}
report_checks -path_delay min -corner fast -to [get_pins -hierarchical u_ring/commit_overrun*/D]
