# Clock latency at one corner of every register, with its leaf net, for the
# comparison of the frozen and the changed partition (runs/eco_clock.py)
source flow/open.tcl
read_spef -corner $::env(CORNER) [string map [list @CORNER@ $::env(CORNER)] $::env(SPEF)]

set out [open $::env(OUT) w]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    with_output_to_variable text {report_arrival -scene $::env(CORNER) -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    puts $out "[get_full_name $cell] [get_full_name [get_nets -of_objects $pin]] [expr {($early + $late) / 2.0}]"
}
close $out
