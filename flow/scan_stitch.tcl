# Chains are cut from the flops in order of x, each chain an equal share.
# Within a chain the western half runs north in a snake and the eastern half
# comes back south, so that both ends lie near the south edge where the
# scan ports are.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 5.0]

# Spare flops lead each chain, in an order of their own. Stitched among
# the others, a spare group far from any register (such as one in the
# top's pin-buffer strip) put a long scan hop on the output net of a
# functional flop: 240 ps of slew buffers on a parameter path to a
# partition pin.
set flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops [list $x $y $inst]
    } else {
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set spare_flops [lsort -integer -index 0 $spare_flops]
set total [llength $flops]
set spare_total [llength $spare_flops]
if {$total < $scan_chain_count} {
    error "scan: only $total flops for $scan_chain_count chains"
}

proc snake {flops band direction} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
    }
    set order [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} {
        set order [lreverse $order]
    }
    set result {}
    set east 1
    foreach row $order {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$east} {
            set sorted [lreverse $sorted]
        }
        lappend result {*}$sorted
        set east [expr {!$east}]
    }
    return $result
}

proc port_net {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

set scan_out_gate [[ord::get_db] findMaster $scan_out_gate_master]
if {$scan_out_gate eq "NULL"} {
    error "scan: no master $scan_out_gate_master"
}
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_out_buffer [[ord::get_db] findMaster $scan_out_buffer_master]
if {$scan_out_buffer eq "NULL"} {
    error "scan: no master $scan_out_buffer_master"
}

set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    set members [lrange $flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set order [concat [snake [lrange $members 0 [expr {$middle - 1}]] $band north] \
                      [snake [lrange $members $middle end] $band south]]
    set spare_members [lrange $spare_flops [expr {$chain * $spare_total / $scan_chain_count}] \
        [expr {($chain + 1) * $spare_total / $scan_chain_count - 1}]]
    set order [concat [snake $spare_members $band north] $order]

    set port [expr {$scan_first_port + $chain}]
    set previous [port_net $block "scan_in\[$port\]"]
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        # a spare flop's output is open until the chain takes it
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_qn"]
        }
        set previous [$output getNet]
    }

    # The scan output is tied low in the RTL. Its tie cell goes, and the
    # port moves onto the last flop's output net.
    set out_term [$block findBTerm "scan_out\[$port\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [[$driver getMaster] getName] ne "" && [llength [$driver getITerms]] > 0} {
                $iterm disconnect
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    set in_use 0
                    foreach other [$driver getITerms] {
                        if {[$other getNet] ne "NULL"} { set in_use 1 }
                    }
                    if {!$in_use} { odb::dbInst_destroy $driver }
                }
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    # scan_out is gated by scan_en, so that it stays low in operation as in
    # the RTL, and is known from reset on although the last flop is not reset
    set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$port"]
    [$gate findITerm $scan_out_gate_data] connect $previous
    [$gate findITerm $scan_out_gate_enable] connect $scan_enable_net
    set gated [odb::dbNet_create $block "scan_out_gated_$port"]
    [$gate findITerm $scan_out_gate_output] connect $gated

    # The port keeps a buffer of its own. Repair would take it out in front
    # of the gate, so it is marked untouchable.
    set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$port"]
    [$buffer findITerm $scan_out_buffer_input] connect $gated
    set out_net [odb::dbNet_create $block "scan_out_net_$port"]
    [$buffer findITerm $scan_out_buffer_output] connect $out_net
    $out_term connect $out_net
    $buffer setDoNotTouch 1

    lassign [[lindex $order end 2] getLocation] x y
    foreach cell [list $gate $buffer] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    lappend lengths [llength $order]
}
puts "scan chains: $lengths"
