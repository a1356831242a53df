# Steps whose commands belong to the layout tool and not to OpenROAD. The
# flow scripts call these procedures, so that another tool needs only its
# own version of this file.

# clock tree with bounds on register clock slew and skew, on the whole
# clock or only below the given nets
proc build_clock_tree {buffers max_slew max_skew {nets {}}} {
    set options {}
    if {[llength $nets]} {
        lappend options -clk_nets [lmap net $nets { $net getName }]
    }
    clock_tree_synthesis -buf_list $buffers -max_slew $max_slew -max_skew $max_skew {*}$options
}

# timing, hold and limits on extracted parasitics, with the reroutes that
# the repairs need
proc repair_routed {setup_margin hold_margin rules drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -output_drc $drc_report]
}

# Slew, capacitance and fanout alone on extracted parasitics, with scan_en
# free so that the scan-enable tree is repaired too. The setup margin lies a
# period below zero, so the round buffers for limits only and leaves the
# timing to the repair before it.
proc repair_routed_limits {period rules drc_report} {
    unset_case_analysis [get_ports scan_en]
    repair_routed_timing -rounds 1 -skip_hold -setup_margin [expr {-$period}] \
        -design_args [list -max_utilization $::max_utilization -slew_margin $::slew_margin] \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -output_drc $drc_report]
    set_case_analysis $::scan_enable [get_ports scan_en]
}

# Rings of wire that the router leaves are opened, and its markers
# mended; returns the count left.
proc mend_wiring {} {
    return [finish_route]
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
