# The driver on the ports stays out of the timing view, which would
# otherwise count it into every arc.
set ideal_drivers 1
source flow/open.tcl

# scan_en is left free, because a held scan_en removes the clk to scan_out
# arcs that the tile times in both modes
unset_case_analysis [get_ports scan_en]
file mkdir $::env(VIEWS)

foreach corner $corners {
    read_spef -corner $corner [string map [list @CORNER@ $corner] $::env(SPEF)]
}
write_timing_model -library_name ${design}_$corner $::env(VIEWS)/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef
}
