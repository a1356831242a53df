source flow/open.tcl
source eco/target_edits.tcl

# Fill goes before the netlist is written, because the ECO stage takes
# the fill out before it makes the same edits and compares the result.
remove_fillers
write_verilog $::env(OUTPUT)
