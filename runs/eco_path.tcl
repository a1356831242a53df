# Setup slack at SS into value[10] of element 4 of the east line of slice 2,
# the path that the earlier netlist update lengthened
source flow/open.tcl
foreach corner $corners {
    read_spef -corner $corner [string map [list @CORNER@ $corner] $::env(SPEF)]
}

set endpoint [get_pins -hierarchical {g_slice[2].u_slice.u_line_east.g_element[4].u_accumulator.value[10]*/D}]
if {[llength $endpoint] != 1} {
    error "expected one endpoint, found [llength $endpoint]"
}
report_checks -to $endpoint -path_delay max -scene SS -format end
report_checks -to $endpoint -path_delay max -scene SS -fields {fanout cap slew}
