source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -random_seed $place_seed

source flow/scan_stitch.tcl
global_connect
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
detailed_placement

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
