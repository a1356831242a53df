source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every port that switches gets a buffer of its own at the pin, so the
# level on the other side sees one driver and one load there.
buffer_ports -buffer_cell $port_buffer
detailed_placement

estimate_parasitics -placement
repair_limits
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
improve_placement -random_seed $place_seed
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
