# The layout tool's own ECO commands and options, called by the ECO scripts
# in eco/.

# Setup repair on failing paths alone, without moving cells or rebuilding
# logic, and hold repair only at the ends that miss, so that the cells of
# paths that still meet stay as frozen.
proc repair_changed_paths {setup_margin hold_margin max_utilization} {
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization \
        -few_cells -skip_cell_moves -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -hold_missed_only
}

# the same on extracted parasitics, with the reroutes that the repairs need
proc repair_routed_changes {setup_margin hold_margin rules drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -repair_args {-few_cells -skip_cell_moves -skip_pin_swap} -hold_args {-hold_missed_only} \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -output_drc $drc_report]
}
