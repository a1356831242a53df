set design $::env(DESIGN)
source flow/settings/common.tcl
source flow/settings/$design.tcl
set_thread_count $thread_count
source $::env(PNR_HOOKS)

# technology and cells
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}

# Both corners are timed side by side, SS and FF, each for setup and hold,
# as sign-off does. Mixing the corners in one scene would set an FF launch
# against an SS capture and inflate hold after the tree. A timing view is
# written with one corner alone.
if {[info exists ::env(CORNER)]} {
    set corners [list $::env(CORNER)]
} else {
    set corners {SS FF}
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $libs($corner) $block_libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
set corner [lindex $corners 0]

if {[info exists ::env(DATABASE)]} {
    read_db $::env(DATABASE)
} else {
    read_verilog $::env(NETLIST)
    link_design $design
}

# Behind the tree the clock is propagated, and the port budgets count
# from the mean arrival at the registers.
set ::clock_tree_built [info exists ::env(CLOCK_TREE)]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc constraints/$design.$mode.sdc

# Each mode holds scan_en by case analysis, and a held net has no slew in
# the timer, so its buffer tree would never be repaired. The design repair
# sees scan_en free, with a margin for the extracted wires.
proc repair_limits {} {
    unset_case_analysis [get_ports scan_en]
    repair_design -max_utilization $::max_utilization -slew_margin $::slew_margin
    set_case_analysis $::scan_enable [get_ports scan_en]
}

# Slew, capacitance and fanout misses counted with scan_en free, so that
# the scan-enable tree is judged too. The routed repair times the mode as
# it stands, with scan_en held.
proc limit_misses {} {
    unset_case_analysis [get_ports scan_en]
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                      + [sta::max_fanout_violation_count]}]
    set_case_analysis $::scan_enable [get_ports scan_en]
    return $misses
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
