source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $rc_rules
set block [ord::get_db_block]

global_route -congestion_report_file $::env(OUTPUT).congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global-route parasitics, then route the changed nets again
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
repair_limits
# The last design repair buffers nets by slew alone and can slow paths that
# the setup repair had closed, so setup is repaired once more where it fell
# under the margin.
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "setup slack after the design repairs: [format %.1f $slack] ps"
if {$slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
}
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
check_antennas

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
