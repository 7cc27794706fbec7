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

# Open a trial that a failed route can be taken back to
proc begin_route_trial {} {
    begin_trial
}

# Take a failed route back, wires and all
proc undo_route_trial {} {
    end_trial -undo
}

# Keep the route of the trial
proc keep_route_trial {} {
    end_trial -keep
}
