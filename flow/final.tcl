source flow/open.tcl
set_extraction_rules_file $rc_rules
set output $::env(OUTPUT)

# The kit has one set of extraction rules, so every corner gets the same
# parasitics. A file is written for each so that a reader can take them
# by corner.
extract_parasitics -ext_model_file $rc_rules
foreach corner {SS TT FF} {
    write_spef $output/$design.$corner.spef
}

write_db $output/final.odb
write_def $output/final.def
# Fillers and taps carry no logic and stay out of the netlist.
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $output/final.v
