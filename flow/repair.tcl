source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every port that switches gets a buffer of its own at the pin, so the
# level on the other side sees one driver and one load there.
buffer_ports -buffer_cell $port_buffer

# A constant output gets its buffer too, held from repair, so that a
# metal-only change that makes the port switch needs no new cell.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} continue
    set port [$term getName]
    set base [regsub -all {[^A-Za-z0-9]+} $port _]
    lassign [$term getFirstPinLocation] found x y
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${base}_port_buffer \
        -net_name ${base}_port_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    foreach iterm [[$term getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    $buffer setDoNotTouch 1
    [[$buffer findITerm A] getNet] setDoNotTouch 1
    puts "port buffer [$buffer getName] at constant output $port, driven by [[$driver getMaster] getName]"
}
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
