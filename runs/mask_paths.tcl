# Setup slack at SS of the paths that the dead-element mask will gate: into
# the accumulators (value registers and their clock-gate enables) and from
# the accumulators into the adder trees.
source flow/open.tcl
foreach corner $corners {
    read_spef -corner $corner [string map [list @CORNER@ $corner] $::env(SPEF)]
}

set values [get_pins -hierarchical *u_accumulator.value*/D]
set enables [get_pins -hierarchical *u_accumulator.u_value_gate.u_cell/ENA]
set sources [get_pins -hierarchical *u_accumulator.value*/CLK]
puts "accumulator value inputs: [llength $values], clock-gate enables: [llength $enables]"

puts "== into the accumulator values"
report_checks -to $values -path_delay max -scene SS -format end -group_path_count 3
puts "== into the accumulator clock-gate enables"
report_checks -to $enables -path_delay max -scene SS -format end -group_path_count 3
puts "== from the accumulators into the adder trees"
report_checks -from $sources -path_delay max -scene SS -format end -group_path_count 3
