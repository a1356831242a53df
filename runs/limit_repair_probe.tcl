# Bad-input probe of the route stage's limit repair (repair_routed_limits
# in the hooks): the slew limit on the routed partition is lowered until
# some nets miss it with scan_en free, as the route stage counts them, and
# the repair must bring the count down to zero.
#   CLOCK_TREE=built DESIGN=mbf_part DATABASE=build/flow/mbf_part/8_route.odb \
#   OUTPUT=build/probe/limit_repair LIMIT=40 <router> runs/limit_repair_probe.tcl
source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $rc_rules
extract_parasitics -ext_model_file $rc_rules -for_timing
puts "as built: [limit_misses] misses"

set limit $::env(LIMIT)
set_max_transition $limit [current_design]
set before [limit_misses]
puts "bad input: slew limit $limit ps, [limit_misses] misses"

repair_routed_limits [get_property [get_clocks clk] period] $rc_rules $::env(OUTPUT).drc.rpt
extract_parasitics -ext_model_file $rc_rules -for_timing
set after [limit_misses]
puts "after the repair: $after misses"
report_worst_slack -max
if {$before == 0 || $after != 0} {
    error "limit repair probe: $before misses before the repair, $after after"
}
