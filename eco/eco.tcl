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

# Hold is repaired up to the frozen design's own worst slack, so that no
# path ends with less hold margin than the frozen partition had.
extract_parasitics -ext_model_file $rc_rules -for_timing
slack_line "eco: frozen"
set hold_margin [expr {max($hold_margin, floor(10 * [sta::time_sta_ui [sta::worst_slack_cmd min]]) / 10.0)}]
puts "eco: hold repaired to $hold_margin ps"

# worst clock slew of each frozen leaf's registers, and of all of them
set leaf_slew [dict create]
set frozen_clock_slew 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set slew [get_property $pin slew_max]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $leaf_slew $net_name] || $slew > [dict get $leaf_slew $net_name]} {
        dict set leaf_slew $net_name $slew
    }
    set frozen_clock_slew [expr {max($frozen_clock_slew, $slew)}]
}
puts [format "eco: worst register clock slew at SS %.1f ps" $frozen_clock_slew]

# signal pins of each frozen net, to find the nets whose wires must go
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach term [$net getBTerms] {
        lappend pins [$term getName]
    }
    return [lsort $pins]
}

set frozen_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set frozen_nets [$net getName] [net_pins $net]
    }
}

# the target's edits, made on the routed database
set touched {}
remove_fillers
global_route -start_incremental
source eco/target_edits.tcl

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

write_verilog $output.edited.v
if {[read_text $output.edited.v] ne [read_text $::env(TARGET)]} {
    error "eco: the edited database differs from the proved target $::env(TARGET)"
}
puts "eco: netlist after the edits equals the proved target"

set added {}
foreach inst [$block getInsts] {
    if {[is_logic $inst] && ![is_frozen $inst]} {
        lappend added $inst
    }
}
puts "eco: [llength $added] cells from the target"

# placement of the new cells
set core [$block getCoreArea]
set wide_net 64

proc pulling_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] in {CLK GCLK SE SI}} continue
        if {[llength [$net getITerms]] > $::wide_net} continue
        lappend nets $net
    }
    return $nets
}

proc net_point {net inst positions} {
    set points {}
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        if {[dict exists $positions [$other getName]]} {
            lappend points [dict get $positions [$other getName]]
        } elseif {[$other isPlaced]} {
            lappend points [lrange [$iterm getAvgXY] 1 2]
        }
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] == 0} {
        return ""
    }
    return [center $points]
}

proc settle {inst positions} {
    set points {}
    foreach net [pulling_nets $inst] {
        set point [net_point $net $inst $positions]
        if {$point ne ""} {
            lappend points $point
        }
    }
    if {[llength $points] == 0} {
        return ""
    }
    return [center $points]
}

# Cells that are not anchored move to the mean of their nets, without the
# clock, scan and wide nets such as reset, for a number of rounds.
proc settle_all {cells anchored positions rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set next $positions
        foreach inst $cells {
            if {[dict exists $anchored [$inst getName]]} continue
            set point [settle $inst $positions]
            if {$point ne ""} {
                dict set next [$inst getName] $point
            }
        }
        set positions $next
    }
    return $positions
}

# clock sinks of the frozen tree, plain flops apart from gated ones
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

proc pin_xy {iterm} {
    return [lrange [$iterm getAvgXY] 1 2]
}

# The pending mask registers and their gates stand on the entry registers
# that load them, so that their gated branch is as compact as the entry
# registers' own.
set anchored [dict create]
for {set bit 0} {$bit < 64} {incr bit} {
    set entry_location [[register "u_param_rx.entry\[$bit\]"] getLocation]
    foreach name [list "u_param_rx.mask\[$bit\]\$_DFF_P_" "u_param_rx.mask_next_gate\[$bit\]"] {
        dict set anchored [[$block findInst [escaped $name]] getName] $entry_location
    }
}
set positions $anchored
set start [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $added {
    if {[dict exists $positions [$inst getName]]} continue
    set point [settle $inst [dict create]]
    dict set positions [$inst getName] [expr {$point eq "" ? $start : $point}]
}
set positions [settle_all $added $anchored $positions 20]

# Each new plain flop joins the frozen plain leaf with the sink nearest to
# it and stands beside that sink, so that the leaf wire grows by a stub.
# A new sink and the leaf's new route raise its slew by up to 3 ps at SS,
# so a leaf takes one sink for each 3 ps that it stands below the worst
# frozen clock slew, and three at most, to keep its delay near its frozen
# value. The flops' gates then settle again around them.
set slew_per_sink 3.0
set per_leaf 3
set leaf_room [dict create]
dict for {net_name slew} $leaf_slew {
    dict set leaf_room $net_name [expr {min($per_leaf, int(($frozen_clock_slew - $slew) / $slew_per_sink))}]
}
set leaf_sinks {}
set leaf_kinds [dict create]
foreach inst [$block getInsts] {
    if {![is_frozen $inst] || [$inst findITerm SI] eq "NULL"} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    if {![dict exists $leaf_kinds [$net getName]]} {
        dict set leaf_kinds [$net getName] [clock_kind $net]
    }
    if {[dict get $leaf_kinds [$net getName]] eq "plain" && [dict get $leaf_room [$net getName]] > 0} {
        lappend leaf_sinks [list {*}[pin_xy $pin] [$net getName] [$inst getLocation]]
    }
}
set joined [dict create]
set leaf_of [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
    set pin [$inst findITerm CLK]
    if {[$inst findITerm SI] eq "NULL" || $pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    if {[clock_kind [$pin getNet]] ne "plain"} continue
    lassign [dict get $positions [$inst getName]] x y
    set best ""
    foreach sink $leaf_sinks {
        lassign $sink sink_x sink_y net_name location
        if {[dict exists $joined $net_name] && [dict get $joined $net_name] >= [dict get $leaf_room $net_name]} continue
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $sink
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no frozen leaf with room for [$inst getName]"
    }
    lassign $best sink_x sink_y net_name location
    dict incr joined $net_name
    dict set leaf_of [$inst getName] $net_name
    dict set anchored [$inst getName] $location
    dict set positions [$inst getName] $location
}
set positions [settle_all $added $anchored $positions 20]

foreach inst $added {
    lassign [dict get $positions [$inst getName]] x y
    set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

dict for {name net_name} $leaf_of {
    set pin [[$block findInst $name] findITerm CLK]
    lappend touched [[$pin getNet] getName] $net_name
    $pin disconnect
    $pin connect [$block findNet $net_name]
}
puts "eco: [dict size $leaf_of] new plain flops beside a sink of [dict size $joined] frozen leaves,\
    at most $per_leaf a leaf, of [llength [lsort -unique [lmap sink $leaf_sinks {lindex $sink 2}]]] with room"

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc only_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        error "eco: [$net getName] has [llength $loads] loads, one buffer expected"
    }
    return [lindex $loads 0]
}

# The new clock gate's branch copies the entry gate's: a buffer of its own
# in front of the gate on the same net as the entry gate's, one buffer
# behind it and the same number of leaf buffers of the same cell, so that
# the mask registers are clocked with the entry registers beside them. The
# entry gate's buffer drives it alone, and a second gate on its net would
# delay the entry registers by 5 ps at SS.
set entry_gate [$block findInst u_param_rx.u_entry_gate.u_cell]
set mask_gate [$block findInst u_param_rx.u_mask_gate.u_cell]
set gate_net [[$entry_gate findITerm CLK] getNet]
if {$gate_net ne [[$mask_gate findITerm CLK] getNet]} {
    error "eco: the mask gate is not on the entry gate's clock net"
}
set gate_drivers {}
foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} {
        lappend gate_drivers [$iterm getInst]
    }
}
if {[llength $gate_drivers] != 1 || [[lindex $gate_drivers 0] findITerm A] eq "NULL"} {
    error "eco: the entry gate's clock net has no single buffer in front"
}
set gate_driver [lindex $gate_drivers 0]
set mask_driver [odb::dbInst_create $block [$gate_driver getMaster] clkeco_gate_buf]
set mask_clock [odb::dbNet_create $block clkeco_gate_net]
$mask_clock setSigType CLOCK
[$mask_driver findITerm A] connect [[$gate_driver findITerm A] getNet]
[$mask_driver findITerm Y] connect $mask_clock
[$mask_gate findITerm CLK] disconnect
[$mask_gate findITerm CLK] connect $mask_clock
$mask_driver setLocation {*}[$gate_driver getLocation]
$mask_driver setPlacementStatus PLACED
lappend added $mask_driver
$mask_gate setLocation {*}[$entry_gate getLocation]
set entry_root [only_load [[$entry_gate findITerm GCLK] getNet]]
set entry_leaves {}
set entry_sinks 0
foreach iterm [[[$entry_root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set leaf [$iterm getInst]
        lappend entry_leaves $leaf
        incr entry_sinks [sink_count [[$leaf findITerm Y] getNet]]
    }
}
set leaf_cell [[[lindex $entry_leaves 0] getMaster] getName]
set root_cell [[$entry_root getMaster] getName]

proc split_sinks {sinks groups} {
    if {$groups <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set low [expr {$groups / 2}]
    set cut [expr {[llength $sinks] * $low / $groups}]
    return [concat [split_sinks [lrange $sinks 0 [expr {$cut - 1}]] $low] \
        [split_sinks [lrange $sinks $cut end] [expr {$groups - $low}]]]
}

set gated [[$mask_gate findITerm GCLK] getNet]
set sinks {}
foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks [list {*}[lrange [$iterm getAvgXY] 1 2] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
}
set groups [split_sinks $sinks [llength $entry_leaves]]
foreach members $groups {
    lassign [center $members] member_x member_y
    lappend added [insert_buffer -buffer_cell $leaf_cell -load_pins [lmap member $members {lindex $member 2}] \
        -location [list [ord::dbu_to_microns $member_x] [ord::dbu_to_microns $member_y]] \
        -buffer_name clkeco_buf -net_name clkeco_net]
}
lassign [$entry_root getLocation] x y
lappend added [insert_buffer -buffer_cell $root_cell -net [$gated getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkeco_buf -net_name clkeco_net]
puts "eco: [$mask_gate getName] beside [$entry_gate getName] behind a [[$gate_driver getMaster] getName] of its own,\
    [llength $sinks] registers on [llength $groups] $leaf_cell leaves behind a $root_cell,\
    as its [llength $entry_leaves] leaves of $entry_sinks"

# Each new flop takes the scan enable net of the nearest frozen flop, a
# leaf of the enable's buffer tree, since the net that the target gives it
# may now be far away.
set enable_sinks {}
foreach inst [$block getInsts] {
    if {![is_frozen $inst] || [$inst findITerm SE] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} continue
    lappend enable_sinks [list {*}[$inst getLocation] [[[$inst findITerm SE] getNet] getName]]
}
set enables_moved 0
foreach inst $added {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set best ""
    foreach sink $enable_sinks {
        lassign $sink sink_x sink_y net_name
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net_name
            set best_distance $distance
        }
    }
    if {[$enable getNet] ne "NULL" && [[$enable getNet] getName] eq $best} continue
    if {[$enable getNet] ne "NULL"} {
        lappend touched [[$enable getNet] getName]
        $enable disconnect
    }
    $enable connect [$block findNet $best]
    lappend touched $best
    incr enables_moved
}
puts "eco: $enables_moved new flops on the scan enable net of their nearest frozen flop"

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
# hop is short.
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
    lappend touched [[$next getNet] getName] [[[$previous findITerm QN] getNet] getName]
    $next disconnect
    [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    $next connect [[$flop findITerm QN] getNet]

    dict set follower $name [$flop findITerm SI]
    dict set follower [$flop getName] $next
    lappend members [list [$flop getName] $chain $flop_x $flop_y]
    lset taken $chain [expr {[lindex $taken $chain] + 1}]
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}
puts "eco: [llength $new_flops] new flops stitched, [join $taken { }] by chain"
puts "scan chains: [join $lengths { }]"
set record [open $output.chains w]
puts $record "scan chains: [join $lengths { }]"
close $record

# Gates that the edit left without loads go. Cells that drove nothing in the
# frozen design stay as they were.
set swept 0
while {[llength [set dead [dead_cells $block]]]} {
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend touched [[$iterm getNet] getName]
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
# differ from the frozen net's, is routed again.
foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    if {[is_frozen $inst] && [list [$inst getOrigin] [[$inst getMaster] getName]] eq [dict get $frozen [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $frozen_nets [$net getName]] || [dict get $frozen_nets [$net getName]] ne [net_pins $net]} {
        lappend touched [$net getName]
    }
}
set destroyed 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
puts "eco: wires of $destroyed nets removed"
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
