# Steps whose commands belong to the layout tool and not to OpenROAD. The
# flow scripts call these procedures, so that another tool needs only its
# own version of this file.

# clock tree with bounds on register clock slew and skew
proc build_clock_tree {buffers max_slew max_skew} {
    clock_tree_synthesis -buf_list $buffers -max_slew $max_slew -max_skew $max_skew
}

# timing, hold and limits on extracted parasitics, with the reroutes that
# the repairs need
proc repair_routed {setup_margin hold_margin rules drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -output_drc $drc_report]
}

# opens, dead ends and loops in the routed metal
proc wiring_faults {} {
    return [check_wiring]
}

# register pins in the fan-out of ports and in the fan-in of ports
proc port_endpoints {ports} {
    return [get_fanout -from $ports -endpoints_only]
}

proc port_startpoints {ports} {
    return [get_fanin -to $ports -startpoints_only]
}
