# A copy of the netlist for the equivalence check, without the scan outputs,
# which the RTL ties low and the chains now drive.
source flow/open.tcl
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog $::env(OUTPUT)
