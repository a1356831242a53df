# Bad-input probe of the route stage's limit guard (proc limit_misses in
# flow/open.tcl): one scan-enable net gets a load that breaks its slew
# limit. The timer with scan_en held, as the repairs see it, counts no
# miss there; the guard, with scan_en free, must count it.
#   CLOCK_TREE=built DESIGN=mbf_tile DATABASE=build/flow/mbf_tile/final.odb \
#   SPEF=build/flow/mbf_tile/mbf_tile.@CORNER@.spef <router> runs/limit_guard_probe.tcl
source flow/open.tcl
foreach corner $corners {
    read_spef -corner $corner [string map [list @CORNER@ $corner] $::env(SPEF)]
}
puts "as built: held [sta::max_slew_violation_count] slew misses, guard [limit_misses] misses"
set net [get_nets -of_objects [lindex [get_pins -hierarchical */SE] 0]]
set_load 400 $net
puts "bad input: 400 fF on [get_full_name $net]"
puts "bad input: held [sta::max_slew_violation_count] slew misses, guard [limit_misses] misses"
