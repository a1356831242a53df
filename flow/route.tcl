source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $rc_rules
set block [ord::get_db_block]

# Detailed routing starts only from a global route that nearly meets setup.
estimate_parasitics -global_routing
set global_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$global_slack < $route_setup_floor} {
    error "setup slack at global route is [format %.1f $global_slack] ps, under $route_setup_floor ps: detailed routing not started"
}

detailed_route -output_drc $::env(OUTPUT).drc.rpt -droute_end_iter 64 -verbose 1

# timing and hold on extracted wires
repair_routed $setup_margin $hold_margin $rc_rules $::env(OUTPUT).drc.rpt

# Every row gap gets a filler, the taps stay where they are.
filler_placement $fill_cells
global_connect
check_placement

# the router's own check over the filled layout
drt::check_drc -output_file $::env(OUTPUT).drc.rpt
set report [open $::env(OUTPUT).drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations: $violations"
set antennas [check_antennas -report_file $::env(OUTPUT).antenna.rpt]
puts "antenna violations: $antennas"
set faults [wiring_faults]
puts "wiring faults: $faults"

extract_parasitics -ext_model_file $rc_rules -for_timing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# A faulty route is kept aside for a look, and the stage fails.
if {$violations || $antennas || $faults} {
    write_db $::env(OUTPUT).faulty.odb
    error "route: $violations router violations, $antennas antenna violations, $faults wiring faults"
}
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
