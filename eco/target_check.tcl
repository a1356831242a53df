source flow/open.tcl
set block [ord::get_db_block]

# A copy of the target for the equivalence check, without the scan outputs.
# The new flops' scan inputs stay open until the chains are stitched after
# placement, and the checker refuses an open input, so they are tied low
# here. Scan enable is held low in the check, so the tie changes nothing.
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
set tied 0
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} continue
    if {$tied == 0} {
        set low [odb::dbNet_create $block scan_in_tied]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_low 0]] scan_in_tie]
        [$tie findITerm [lindex $tie_low 1]] connect $low
    }
    $scan_in connect $low
    incr tied
}
puts "target check: $tied open scan inputs tied low"
write_verilog $::env(OUTPUT)
