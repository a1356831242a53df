source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -random_seed $place_seed

source flow/spares.tcl
source flow/scan_stitch.tcl
global_connect
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# The spares stay fixed through the incremental placement, are legalized
# with the rest, and are fixed again.
foreach inst $spares {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $spares {
    $inst setPlacementStatus FIRM
}

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
