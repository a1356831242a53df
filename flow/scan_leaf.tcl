# stitch record of global placement
set record_file [file join [file dirname $::env(DATABASE)] 4_place.log]
if {![file exists $record_file]} {
    error "scan leaves: no stitch record, $record_file is missing"
}
set channel [open $record_file]
set found [regexp -all -inline -line {^scan chains: ([\d ]+)$} [read $channel]]
close $channel
if {[llength $found] != 2} {
    error "scan leaves: expected one 'scan chains:' line in $record_file, found [expr {[llength $found] / 2}]"
}
set record [lindex $found 1]
if {[llength $record] != $scan_chain_count} {
    error "scan leaves: the record has [llength $record] chains, the settings $scan_chain_count"
}

# Repair strings inverter pairs as well as buffers on scan nets, so the
# trace passes through both.
proc scan_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the scan flop that feeds a pin, or "" for a scan input port
proc scan_launch {iterm} {
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL"} {
            error "scan leaves: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven"
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            if {![llength [$net getBTerms]]} {
                error "scan leaves: [$net getName] has no driver"
            }
            return ""
        }
        if {![scan_repeater $driver]} break
        set net [[$driver findITerm A] getNet]
    }
    if {[$driver findITerm SI] eq "NULL"} {
        error "scan leaves: [$driver getName] feeds a scan input and is no scan flop"
    }
    return $driver
}

# chains as stitched, traced back from each scan-out gate
set scan_flop_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flop_count
    }
}
set chains {}
set heads {}
set traced 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [expr {$scan_first_port + $chain}]
    set gate [$block findInst scan_out_gate_$port]
    if {$gate eq "NULL"} {
        error "scan leaves: no scan_out_gate_$port"
    }
    set order {}
    set flop [scan_launch [$gate findITerm $scan_out_gate_data]]
    while {$flop ne ""} {
        if {[incr traced] > $scan_flop_count} {
            error "scan leaves: chain $port does not end at a scan input port"
        }
        lappend order $flop
        set flop [scan_launch [$flop findITerm SI]]
    }
    set order [lreverse $order]
    if {[llength $order] != [lindex $record $chain]} {
        error "scan leaves: chain $port holds [llength $order] flops, the record [lindex $record $chain]"
    }
    lappend chains $order
    lappend heads [[[lindex $order 0] findITerm SI] getNet]
}
if {$traced != $scan_flop_count} {
    error "scan leaves: $traced of $scan_flop_count scan flops lie on the chains"
}

# Spare flops keep their places at the head of each chain. The others are
# grouped by the net on their clock pin.
set spare_heads {}
set needed {}
set leaf_flops [dict create]
foreach order $chains {
    set spares {}
    set leading 1
    foreach flop $order {
        if {$leading && [string match spare_* [$flop getName]]} {
            lappend spares $flop
            continue
        }
        set leading 0
        set clock [[$flop findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            error "scan leaves: [$flop getName] has no clock"
        }
        lassign [$flop getLocation] x y
        dict lappend leaf_flops [$clock getName] [list $x $y $flop]
    }
    lappend spare_heads $spares
    lappend needed [expr {[llength $order] - [llength $spares]}]
}

proc centroid {flops} {
    set x 0.0
    set y 0.0
    foreach flop $flops {
        set x [expr {$x + [lindex $flop 0]}]
        set y [expr {$y + [lindex $flop 1]}]
    }
    return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Leaves are cut into chains in order of x, as the flops were at global
# placement. A leaf at a cut is split by x between the two chains.
set leaves {}
dict for {name flops} $leaf_flops {
    lappend leaves [list {*}[centroid $flops] $flops]
}
set leaves [lsort -real -index 0 $leaves]
set leaf_count [llength $leaves]
set chain_leaves {}
set current {}
set room [lindex $needed 0]
set chain 0
while {[llength $leaves]} {
    set leaf [lindex $leaves 0]
    set flops [lindex $leaf 2]
    if {[llength $flops] <= $room} {
        lappend current $leaf
        incr room -[llength $flops]
        set leaves [lrange $leaves 1 end]
    } else {
        set flops [lsort -integer -index 0 $flops]
        set taken [lrange $flops 0 [expr {$room - 1}]]
        set rest [lrange $flops $room end]
        if {[llength $taken]} {
            lappend current [list {*}[centroid $taken] $taken]
        }
        set leaves [lreplace $leaves 0 0 [list {*}[centroid $rest] $rest]]
        set room 0
    }
    if {$room == 0 && $chain == $scan_chain_count - 1 && [llength $leaves]} {
        error "scan leaves: flops left over after the last chain"
    }
    if {$room == 0 && $chain < $scan_chain_count - 1} {
        lappend chain_leaves $current
        set current {}
        incr chain
        set room [lindex $needed $chain]
    }
}
lappend chain_leaves $current
if {[llength $chain_leaves] != $scan_chain_count} {
    error "scan leaves: leaves cut into [llength $chain_leaves] chains, not $scan_chain_count"
}

# Leaves in a snake of rows one leaf pitch tall, eastward first and then
# turning at each row end.
proc snake_leaves {leaves direction} {
    if {[llength $leaves] < 2} {
        return $leaves
    }
    set xs [lmap leaf $leaves { lindex $leaf 0 }]
    set ys [lmap leaf $leaves { lindex $leaf 1 }]
    set low [tcl::mathfunc::min {*}$ys]
    set area [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    * max(1.0, [tcl::mathfunc::max {*}$ys] - $low)}]
    set band [expr {max(1.0, sqrt($area / [llength $leaves]))}]
    set rows [dict create]
    foreach leaf $leaves {
        dict lappend rows [expr {int(([lindex $leaf 1] - $low) / $band)}] $leaf
    }
    set order [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} {
        set order [lreverse $order]
    }
    set result {}
    set east 1
    foreach row $order {
        set sorted [lsort -real -index 0 [dict get $rows $row]]
        if {!$east} {
            set sorted [lreverse $sorted]
        }
        lappend result {*}$sorted
        set east [expr {!$east}]
    }
    return $result
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A short path through one leaf's flops from the point before it toward
# the point after it: nearest neighbour first, then segment reversals
# while they shorten it.
proc leaf_path {flops start finish} {
    set left $flops
    set path {}
    set here $start
    while {[llength $left]} {
        set best 0
        set best_distance ""
        for {set i 0} {$i < [llength $left]} {incr i} {
            set d [distance $here [lindex $left $i]]
            if {$best_distance eq "" || $d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        set here [lindex $left $best]
        lappend path $here
        set left [lreplace $left $best $best]
    }
    set count [llength $path]
    set improved 1
    set passes 0
    while {$improved && $passes < 50} {
        set improved 0
        incr passes
        for {set i 0} {$i < $count - 1} {incr i} {
            set before [expr {$i == 0 ? $start : [lindex $path [expr {$i - 1}]]}]
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set first [lindex $path $i]
                set last [lindex $path $j]
                if {$j == $count - 1} {
                    set old_end [expr {$finish eq "" ? 0 : [distance $last $finish]}]
                    set new_end [expr {$finish eq "" ? 0 : [distance $first $finish]}]
                } else {
                    set after [lindex $path [expr {$j + 1}]]
                    set old_end [distance $last $after]
                    set new_end [distance $first $after]
                }
                if {[distance $before $last] + $new_end < [distance $before $first] + $old_end - 1} {
                    set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] \
                        [lrange $path [expr {$j + 1}] end]]
                    set improved 1
                }
            }
        }
    }
    return $path
}

# Each chain: its spares, the western half of its leaves north, the
# eastern half south, so that both ends stay near the scan ports.
set new_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chain_leaves $chain]
    set total [tcl::mathop::+ 0 {*}[lmap leaf $members { llength [lindex $leaf 2] }]]
    set sum 0
    set middle 0
    set best ""
    for {set i 0} {$i <= [llength $members]} {incr i} {
        if {$best eq "" || abs(2 * $sum - $total) < $best} {
            set best [expr {abs(2 * $sum - $total)}]
            set middle $i
        }
        if {$i < [llength $members]} {
            incr sum [llength [lindex $members $i 2]]
        }
    }
    set sequence [concat [snake_leaves [lrange $members 0 [expr {$middle - 1}]] north] \
                         [snake_leaves [lrange $members $middle end] south]]

    set order [lindex $spare_heads $chain]
    if {[llength $order]} {
        set here [lrange [[lindex $order end] getLocation] 0 1]
    } else {
        set here [lrange [lindex $sequence 0 2 0] 0 1]
    }
    for {set i 0} {$i < [llength $sequence]} {incr i} {
        set finish [expr {$i + 1 < [llength $sequence] ? [lrange [lindex $sequence [expr {$i + 1}]] 0 1] : ""}]
        set path [leaf_path [lindex $sequence $i 2] $here $finish]
        foreach flop $path {
            lappend order [lindex $flop 2]
        }
        set here [lrange [lindex $path end] 0 1]
    }
    lappend new_chains $order
}

# lengths against the record
set lengths [lmap order $new_chains { llength $order }]
if {$lengths ne $record} {
    error "scan leaves: chain lengths $lengths differ from the record $record"
}
set hops 0
foreach order $new_chains {
    for {set i 1} {$i < [llength $order]} {incr i} {
        if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]} {
            incr hops
        }
    }
}

# restitch
set old_nets {}
foreach order $new_chains {
    foreach flop $order {
        set input [$flop findITerm SI]
        lappend old_nets [$input getNet]
        $input disconnect
    }
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous [lindex $heads $chain]
    foreach flop [lindex $new_chains $chain] {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            error "scan leaves: [$flop getName]/QN is not connected"
        }
    }

    set port [expr {$scan_first_port + $chain}]
    set gate [$block findInst scan_out_gate_$port]
    set data [$gate findITerm $scan_out_gate_data]
    lappend old_nets [$data getNet]
    $data disconnect
    $data connect $previous
    lassign [[lindex $new_chains $chain end] getLocation] x y
    foreach cell [list $gate [$block findInst scan_out_buffer_$port]] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}

# Nets left without a load go, with the repeaters that drove only them.
set removed_nets 0
set removed_cells 0
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} continue
    set driver [scan_driver $net]
    if {$driver ne ""} {
        if {![scan_repeater $driver]} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        incr removed_cells
        if {$input ne "NULL" && $input ni $pending} {
            lappend pending $input
        }
    }
    odb::dbNet_destroy $net
    incr removed_nets
}
detailed_placement
estimate_parasitics -placement
puts "scan chains by clock leaf: $lengths, $leaf_count leaves, $hops hops between leaves,\
    $removed_cells repeaters and $removed_nets nets removed"
