# Layout tool hooks

# Build the clock trees
# The tree builder spends skew on timing unless -max_skew bounds it.
proc build_clock_trees {buffers root_buffer max_skew} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew
}

# Write the router's markers on the wiring as it stands
proc write_route_markers {report} {
    detailed_route -check_only -output_drc $report
}

# Count opens, dead ends and loops by metal alone
proc count_wiring_faults {} {
    check_wiring
}

# Repair slew and load, constant ports included
# The scan enable is held by case analysis, and the repair buffers it only when told to.
proc repair_design_with_constant_ports {} {
    repair_design -case_ports
}

# Repair setup without moving cells
proc repair_setup_in_place {args} {
    repair_timing -setup -skip_cell_moves {*}$args
}

# Repair hold at the endpoints that miss it
# Endpoints that meet hold get no padding, however little they have in hand.
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
