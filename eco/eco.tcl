source flow/open.tcl
source $::env(ECO_HOOKS)
source eco/scan_source.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $rc_rules
set block [ord::get_db_block]
set output $::env(OUTPUT)
set started [clock seconds]

proc outline {block} {
    set die [$block getDieArea]
    set lines [list [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend lines [list [$term getName] [$pin getPlacementStatus] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $lines]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] ne "CORE_SPACER" && ![string match TAPCELL* [$master getName]]}]
}

# Cells of the frozen design carry a mark, since the new netlist's cells can
# take names that removed cells had.
proc is_frozen {inst} {
    return [expr {[odb::dbBoolProperty_find $inst eco_frozen] ne "NULL"}]
}

proc slack_line {label} {
    puts [format "%s: setup %.1f ps, hold %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

proc center {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# combinational cells whose outputs reach nothing
proc dead_cells {block} {
    set dead {}
    foreach inst [$block getInsts] {
        if {![is_logic $inst] || [odb::dbBoolProperty_find $inst eco_idle] ne "NULL"} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            incr loads [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
        }
        if {$loads == 0} {
            lappend dead $inst
        }
    }
    return $dead
}

# frozen state
set frozen_outline [outline $block]
set frozen [dict create]
foreach inst [$block getInsts] {
    if {[is_logic $inst]} {
        dict set frozen [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName]]
        odb::dbBoolProperty_create $inst eco_frozen 1
    }
}
set idle [dead_cells $block]
foreach inst $idle {
    odb::dbBoolProperty_create $inst eco_idle 1
}
puts "eco: [dict size $frozen] cells before, without fill and taps, [llength $idle] of them without loads"

# netlist update
set touched {}
remove_fillers
global_route -start_incremental
puts "eco: [take_netlist $::env(TARGET)] nets with other pins"

set added {}
foreach inst [$block getInsts] {
    if {[is_logic $inst] && ![is_frozen $inst]} {
        lappend added $inst
    }
}
puts "eco: [llength $added] cells from the new netlist"

# clock sinks of the frozen tree, plain flops apart from clock gates
proc clock_kind {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return plain
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return gated
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc nearest_net {sinks x y} {
    set best ""
    foreach sink $sinks {
        lassign $sink sink_x sink_y net
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# the net one level above a leaf of the frozen tree
proc leaf_source {leaf} {
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return $leaf
}

set kinds [dict create]
set plain_sinks {}
set gate_sinks {}
foreach inst [$block getInsts] {
    if {![is_frozen $inst]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_sinks [list {*}[lrange [$pin getAvgXY] 1 2] $net]
    } elseif {[$inst findITerm SI] ne "NULL"} {
        if {![dict exists $kinds [$net getName]]} {
            dict set kinds [$net getName] [clock_kind $net]
        }
        if {[dict get $kinds [$net getName]] eq "plain"} {
            lappend plain_sinks [list {*}[lrange [$pin getAvgXY] 1 2] $net]
        }
    }
}

# A new clock gate sits amid its registers, with a strong buffer behind it
# and one leaf buffer for each group of up to 16 registers. Its clock comes
# from one level above the leaf of the nearest frozen gate, to make up for
# the added buffer, so that its registers are clocked with their
# neighbours. The gate is not copied per group, because the equivalence
# check finds no partner for a copy.
set clock_group 16
foreach inst $added {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list {*}[lrange [$iterm getAvgXY] 1 2] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    lassign [center $sinks] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    set source [leaf_source [nearest_net $gate_sinks $x $y]]
    set clock_pin [$inst findITerm CLK]
    lappend touched [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $source

    set sinks [lsort -integer -index 0 $sinks]
    set groups [expr {max(1, ([llength $sinks] + $clock_group - 1) / $clock_group)}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sinks [expr {$group * [llength $sinks] / $groups}] \
            [expr {($group + 1) * [llength $sinks] / $groups - 1}]]
        lassign [center $members] member_x member_y
        lappend added [insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [lmap member $members {lindex $member 2}] \
            -location [list [ord::dbu_to_microns $member_x] [ord::dbu_to_microns $member_y]] \
            -buffer_name clkeco_buf -net_name clkeco_net]
    }
    lappend added [insert_buffer -buffer_cell $clock_memory_buffer -net [$gated getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkeco_buf -net_name clkeco_net]
    puts "eco: [$inst getName] under [$source getName], [llength $sinks] registers in $groups groups"
}

# New plain flops are grouped by the leaf of the nearest frozen plain flop,
# and each group of up to 16 gets a leaf buffer of its own under that
# leaf's source, because joining the frozen leaves would load them and
# delay the frozen flops that they clock.
set plain_groups [dict create]
foreach inst $added {
    set pin [$inst findITerm CLK]
    if {[$inst findITerm SI] eq "NULL" || $pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    if {[clock_kind [$pin getNet]] ne "plain"} continue
    lassign [$pin getAvgXY] found x y
    set source [leaf_source [nearest_net $plain_sinks $x $y]]
    dict lappend plain_groups [$source getName] [list $x $y $pin]
}
set plain_buffers 0
dict for {source_name sinks} $plain_groups {
    set source [$block findNet $source_name]
    set sinks [lsort -integer -index 0 $sinks]
    set groups [expr {([llength $sinks] + $clock_group - 1) / $clock_group}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sinks [expr {$group * [llength $sinks] / $groups}] \
            [expr {($group + 1) * [llength $sinks] / $groups - 1}]]
        set load_pins {}
        foreach member $members {
            set pin [lindex $member 2]
            lappend touched [$pin getNet]
            $pin disconnect
            $pin connect $source
            lappend load_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }
        lassign [center $members] member_x member_y
        lappend added [insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $load_pins \
            -location [list [ord::dbu_to_microns $member_x] [ord::dbu_to_microns $member_y]] \
            -buffer_name clkeco_buf -net_name clkeco_net]
        lappend touched $source
        incr plain_buffers
    }
}
puts "eco: new plain flops on $plain_buffers leaf buffers of their own"

# chains as routed, each member with the pin that follows it
set follower [dict create]
set chain_of [dict create]
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    lassign [scan_source [$scan_in getNet]] source inverted
    dict set follower $source $scan_in
}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [expr {$scan_first_port + $chain}]
    set gate [$block findInst scan_out_gate_$port]
    lassign [scan_source [[$gate findITerm $scan_out_gate_data] getNet]] source inverted
    dict set follower $source [$gate findITerm $scan_out_gate_data]
    set member "scan_in\[$port\]"
    set length 0
    while {[dict exists $follower $member]} {
        set inst [[dict get $follower $member] getInst]
        if {[$inst getName] eq "scan_out_gate_$port"} break
        set member [$inst getName]
        dict set chain_of $member $chain
        incr length
    }
    lappend lengths $length
}
puts "eco: chains as routed [join $lengths { }]"

# New flops are stitched in behind the nearest flop of a chain that has not
# yet taken its share, so that the chains stay balanced and each new scan
# hop is short. A flop without a scan enable takes its neighbour's net, a
# leaf of the enable's buffer tree.
set new_flops {}
foreach inst $added {
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
        lappend new_flops $inst
    }
}
set share [expr {([llength $new_flops] + $scan_chain_count - 1) / $scan_chain_count}]
set taken [lrepeat $scan_chain_count 0]
set members {}
dict for {name chain} $chain_of {
    lappend members [list $name $chain {*}[[$block findInst $name] getLocation]]
}
foreach flop $new_flops {
    lassign [$flop getLocation] flop_x flop_y
    set best ""
    foreach member $members {
        lassign $member name chain x y
        if {[lindex $taken $chain] >= $share} continue
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $member
            set best_distance $distance
        }
    }
    lassign $best name chain
    set previous [$block findInst $name]
    set next [dict get $follower $name]
    lappend touched [$next getNet] [[$previous findITerm QN] getNet]
    $next disconnect
    [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    $next connect [[$flop findITerm QN] getNet]
    if {[[$flop findITerm SE] getNet] eq "NULL"} {
        [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
    }
    dict set follower $name [$flop findITerm SI]
    dict set follower [$flop getName] $next
    lappend members [list [$flop getName] $chain $flop_x $flop_y]
    lset taken $chain [expr {[lindex $taken $chain] + 1}]
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}
puts "eco: [llength $new_flops] new flops stitched, [join $taken { }] by chain"
puts "scan chains: [join $lengths { }]"

# Gates that the edit left without loads go. Cells that drove nothing in the
# frozen design stay as they were.
set swept 0
while {[llength [set dead [dead_cells $block]]]} {
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend touched [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr swept
    }
}
puts "eco: $swept dead cells swept"

# Repair on global routes. The frozen design met both margins, so only paths
# that the edit changed fall short. The repairs keep to the failing paths,
# because by default they resize thousands of cells that meet.
estimate_parasitics -global_routing
slack_line "eco: edited"
report_checks -path_delay max -group_path_count 5 > $output.edited.rpt
report_checks -path_delay min -group_path_count 5 >> $output.edited.rpt
repair_design -max_utilization $max_utilization
repair_changed_paths $setup_margin $hold_margin $max_utilization

# Only new, resized and moved cells move. The others are locked while those are
# legalized, and set back to placed afterwards.
set locked {}
foreach inst [$block getInsts] {
    if {![is_logic $inst] || ![is_frozen $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[list [$inst getOrigin] [[$inst getMaster] getName]] eq [dict get $frozen [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net of a new, resized or moved cell, and every net whose pins
# changed, is routed again.
foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    if {[is_frozen $inst] && [list [$inst getOrigin] [[$inst getMaster] getName]] eq [dict get $frozen [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
        }
    }
}
set destroyed 0
foreach net [lsort -unique $touched] {
    if {[catch {$net getWire} wire] || $wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr destroyed
}
puts "eco: wires of $destroyed more nets removed"
global_route -end_incremental

estimate_parasitics -global_routing
slack_line "eco: at global route"

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco: $unrouted nets to route"

detailed_route -output_drc $output.drc.rpt -droute_end_iter 64 -verbose 1

# Repair on extracted wires runs only where the new routes fall short.
extract_parasitics -ext_model_file $rc_rules -for_timing
slack_line "eco: routed"
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
    repair_routed_changes $setup_margin $hold_margin $rc_rules $output.drc.rpt
}

filler_placement $fill_cells
global_connect
check_placement

# the router's own checks over the filled layout
drt::check_drc -output_file $output.drc.rpt
set report [open $output.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations: $violations"
set antennas [check_antennas -report_file $output.antenna.rpt]
puts "antenna violations: $antennas"
set faults [wiring_faults]
puts "wiring faults: $faults"

extract_parasitics -ext_model_file $rc_rules -for_timing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set final_cells 0
set kept 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    incr final_cells
    if {[is_frozen $inst]} {
        incr kept
        lassign [dict get $frozen [$inst getName]] origin master
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
        }
        if {[$inst getOrigin] ne $origin} {
            incr moved
        }
    }
    foreach mark {eco_frozen eco_idle} {
        set property [odb::dbBoolProperty_find $inst $mark]
        if {$property ne "NULL"} {
            odb::dbProperty_destroy $property
        }
    }
}
puts "eco: [dict size $frozen] cells before, $final_cells after, [expr {$final_cells - $kept}] added,\
    [expr {[dict size $frozen] - $kept}] removed, $resized resized, $moved moved"
puts "eco: [expr {[clock seconds] - $started}] s"

# A faulty result is kept aside for a look, and the stage fails.
set outline_changed [expr {[outline $block] ne $frozen_outline}]
if {$outline_changed || $violations || $antennas || $faults} {
    write_db $output.faulty.odb
    error "eco: outline or pins changed ($outline_changed), $violations router violations,\
        $antennas antenna violations, $faults wiring faults"
}
puts "eco: outline and [expr {[llength $frozen_outline] - 1}] pin shapes as frozen"
write_db $output.odb
write_def $output.def
write_verilog $output.v
