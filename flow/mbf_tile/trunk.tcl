# Sourced by the clock-tree stage of the tile in place of a grown tree.
# The macro clock gates are off the clock net already (memory_gates).

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_delay_master [[ord::get_db] findMaster $trunk_delay_buffer]
set clock_port_net [[$block findBTerm clk] getNet]
set trunk_cells {}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

# a trunk buffer at a place, driven by a net; returns its output net
proc trunk_buffer {name x y input {master ""}} {
    global block trunk_master trunk_cells
    if {$master eq ""} {
        set master $trunk_master
    }
    set inst [odb::dbInst_create $block $master clktrunk_$name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    join_region $inst
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block clktrunk_${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend trunk_cells $inst
    return $output
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# sinks on the clock net
set partition_pins {}
set link_sinks {}
set band_sinks {}
set link_names {}
foreach {group ports direction weight} $link_ports {
    set ends [expr {$direction eq "in" ? [port_endpoints [get_ports $ports]] : [port_startpoints [get_ports $ports]]}]
    foreach pin $ends {
        if {[get_property $pin is_port]} continue
        dict set link_names [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getName] $group
    }
}
foreach iterm [$clock_port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend partition_pins $iterm
    } elseif {[dict exists $link_names [$inst getName]]} {
        dict lappend link_sinks [dict get $link_names [$inst getName]] $iterm
    } else {
        lappend band_sinks $iterm
    }
}
if {[llength $partition_pins] != $partition_count} {
    error "clock trunk: [llength $partition_pins] partition clock pins on clk, $partition_count expected"
}
set partition_pins [lsort -command {apply {{a b} {
    expr {[lindex [pin_xy $a] 0] < [lindex [pin_xy $b] 0] ? -1 : 1}
}}} $partition_pins]
set pin_xs [lmap iterm $partition_pins { lindex [pin_xy $iterm] 0 }]
set pin_y [lindex [pin_xy [lindex $partition_pins 0]] 1]
set centre [expr {[tcl::mathop::+ {*}$pin_xs] / $partition_count}]
puts "clock trunk: partition pins at [lmap x $pin_xs { format %.1f $x }] um, centre [format %.1f $centre] um"

# The port drives the spine at the centre, which drives an H along the
# trunk row: an arm to each side, a split midway between two partition
# pins, and a node under each pin. Every partition pin so sees the same
# cells and the same length of wire. The pin branch above each node is
# lengthened later by the same stages on all four.
set spine [trunk_buffer spine $centre $trunk_row $clock_port_net]
set splits {}
foreach side {west east} pair {{0 1} {2 3}} {
    set split_x [expr {([lindex $pin_xs [lindex $pair 0]] + [lindex $pin_xs [lindex $pair 1]]) / 2.0}]
    set arm [trunk_buffer arm_$side [expr {($centre + $split_x) / 2.0}] $trunk_row $spine]
    dict set splits $side [list $split_x [trunk_buffer split_$side $split_x $trunk_row $arm]]
}
set branch_nets {}
set chains {}
foreach iterm $partition_pins x $pin_xs index {0 1 2 3} {
    set side [expr {$x < $centre ? "west" : "east"}]
    set node [trunk_buffer node_$index $x $trunk_row [lindex [dict get $splits $side] 1]]
    set pin_driver [trunk_buffer pin_$index $x [expr {$pin_y - $trunk_pin_inset}] $node]
    dict set chains pin$index [list $iterm $x [expr {$pin_y - $trunk_pin_inset}] $pin_driver]
    $iterm disconnect
    $iterm connect $pin_driver
    dict set branch_nets $index $node
}

# band groups, one for each partition, split at the trunk's split points
set band_groups {}
foreach iterm $band_sinks {
    lassign [pin_xy $iterm] x y
    set best 0
    foreach px $pin_xs index {0 1 2 3} {
        if {abs($x - $px) < abs($x - [lindex $pin_xs $best])} {
            set best $index
        }
    }
    dict lappend band_groups $best $iterm
}
set tap_nets {}
set band_heads {}
dict for {index sinks} $band_groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [pin_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set tap_x [expr {$sum_x / [llength $sinks]}]
    set tap_y [expr {$sum_y / [llength $sinks]}]
    set head [trunk_buffer band${index}_head [lindex $pin_xs $index] $trunk_row [dict get $branch_nets $index]]
    dict set band_heads $index $head
    set tap [trunk_buffer band${index}_tap $tap_x $tap_y $head]
    dict set chains band$index [list [$block findITerm clktrunk_band${index}_tap/A] [lindex $pin_xs $index] $trunk_row $tap]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $tap
    }
    lappend tap_nets $tap
    puts "clock trunk: band group $index, [llength $sinks] sinks, tap at ([format %.1f $tap_x], [format %.1f $tap_y])"
}

# Every chain starts with a head buffer at its branch point, so that the
# stages added later leave the load on the trunk as it was.

# Focus macros take their gates from the nearest split. The centre macro
# has a spine of its own, whose head stands at the west arm, so that its
# branch carries about as much wire as the other two: wire delay stays the
# same at FF while cell delay halves, and leads built of cells alone drift
# apart. Hung on the main spine, that wire put the west partition pins
# 3 ps after the east ones.
set memory_drivers {}
foreach {inst iterm gate gate_clock} $memory_gates {
    lassign [pin_xy $iterm] x y
    set best ""
    foreach {name node_x node_net} [list centre $centre $spine west {*}[dict get $splits west] east {*}[dict get $splits east]] {
        if {$best eq "" || abs($x - $node_x) < $best_distance} {
            set best $node_net
            set best_x $node_x
            set best_distance [expr {abs($x - $node_x)}]
        }
    }
    if {$best eq $spine} {
        set best [trunk_buffer memory_spine $centre $trunk_row $clock_port_net]
        set best_x [expr {($centre + [lindex [dict get $splits west] 0]) / 2.0}]
    }
    set index [regsub -all {\D} [lindex [split [$inst getName] .] 1] ""]
    $gate_clock connect [trunk_buffer memory${index}_head $best_x $trunk_row $best]
    dict set chains memory$index [list $gate_clock $best_x $trunk_row [[$gate findITerm GCLK] getNet]]
    set driver [insert_buffer -buffer_cell $clock_memory_buffer -net [[$gate findITerm GCLK] getNet] \
        -buffer_name clkmem_buf -location [list $x $y]]
    join_region [$block findInst [get_full_name $driver]]
    lappend memory_drivers [$block findInst [get_full_name $driver]]
}

# link register groups from the nearest band head, each on a tap of its own
dict for {group sinks} $link_sinks {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [pin_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set tap_x [expr {$sum_x / [llength $sinks]}]
    set tap_y [expr {$sum_y / [llength $sinks]}]
    set nearest 0
    foreach x $pin_xs index {0 1 2 3} {
        if {abs($x - $tap_x) < abs([lindex $pin_xs $nearest] - $tap_x)} {
            set nearest $index
        }
    }
    set head [trunk_buffer link_${group}_head [lindex $pin_xs $nearest] $trunk_row [dict get $band_heads $nearest]]
    set tap [trunk_buffer link_${group}_tap $tap_x $tap_y $head]
    dict set chains link_$group [list [$block findITerm clktrunk_link_${group}_tap/A] [lindex $pin_xs $nearest] $trunk_row $tap]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $tap
    }
    lappend tap_nets $tap
    puts "clock trunk: link group $group, [llength $sinks] registers, tap at ([format %.1f $tap_x], [format %.1f $tap_y])"
}

detailed_placement
foreach inst [concat $trunk_cells $memory_drivers] {
    $inst setPlacementStatus FIRM
}

# leaves below the taps, with the gated branches behind them
set macro_gates [lmap {inst iterm gate gate_clock} $memory_gates { set gate }]
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $macro_gates} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
        lappend gated_nets $output
    }
}
# The gated branches are built first, so that the trees below the taps
# can balance against the time behind each gate.
build_clock_tree $clock_buffers $clock_max_slew $clock_max_skew $gated_nets
build_clock_tree $clock_buffers $clock_max_slew $clock_max_skew $tap_nets
foreach inst $trunk_cells {
    $inst setPlacementStatus PLACED
}

buffer_small_gates
detailed_placement

set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrival of the rising edge at a pin, midway between early and late
proc arrival_at {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "clock trunk: no clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# register clock pins below a clock net, through buffers and gates
proc registers_below {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^(BUF|ICG)} [$master getName]]} {
                if {[[$iterm getMTerm] getName] in {A CLK}} {
                    foreach out [$load getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend pending [$out getNet]
                        }
                    }
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend pins [$load getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $pins
}

proc mean_arrival {pins scene} {
    if {![llength $pins]} {
        error "clock trunk: no pins to average"
    }
    set times [lmap pin $pins { arrival_at $pin $scene }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# one more delay stage at the head of a chain, in front of its first cell
proc add_stage {chain_name {master ""}} {
    global chains trunk_delay_master trunk_cells
    lassign [dict get $chains $chain_name] head x y output
    if {$master eq ""} {
        set master $trunk_delay_master
    }
    set count [llength [lsearch -all [lmap cell $trunk_cells { $cell getName }] clktrunk_${chain_name}_delay*]]
    set upstream [$head getNet]
    $head disconnect
    set net [trunk_buffer ${chain_name}_delay$count $x $y $upstream $master]
    $head connect $net
    set inst [lindex $trunk_cells end]
    dict set chains $chain_name [list [$inst findITerm A] $x $y $output]
    estimate_parasitics -placement
    return $inst
}

# the stage at the head of a chain taken out again
proc remove_stage {chain_name} {
    global chains trunk_cells
    lassign [dict get $chains $chain_name] head x y output
    set inst [$head getInst]
    set upstream [$head getNet]
    set downstream [[$inst findITerm Y] getNet]
    set next ""
    foreach iterm [$downstream getITerms] {
        if {[$iterm isInputSignal]} {
            set next $iterm
        }
    }
    $head disconnect
    $next disconnect
    $next connect $upstream
    set position [lsearch $trunk_cells $inst]
    set trunk_cells [lreplace $trunk_cells $position $position]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $downstream
    dict set chains $chain_name [list $next $x $y $output]
    estimate_parasitics -placement
}

# The last stage of a chain takes the buffer size that brings a measure
# nearest its aim, always in the trunk's threshold, so that every chain
# scales alike from SS to FF. This is a choice of the design, made once,
# and the trim later leaves trunk cells alone.
proc best_variant {stages measure aim} {
    global trunk_variants trunk_threshold
    set best [[lindex $stages 0] getMaster]
    set best_error [expr {abs([{*}$measure] - $aim)}]
    foreach name $trunk_variants {
        foreach suffix [list $trunk_threshold] {
            set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$suffix]
            if {$master eq "NULL"} continue
            foreach stage $stages {
                $stage swapMaster $master
            }
            estimate_parasitics -placement
            set error [expr {abs([{*}$measure] - $aim)}]
            if {$error < $best_error} {
                set best $master
                set best_error $error
            }
        }
    }
    foreach stage $stages {
        $stage swapMaster $best
    }
    estimate_parasitics -placement
}

# The latest band group sets the aim of the top's registers, and the
# others are delayed onto it. The partition pins then come the partition's
# latency less the lag before it.
set metrics [open $block_clock_metrics]
if {![regexp -line {^SS_registers_latency_mean ([\d.]+)} [read $metrics] -> block_latency]} {
    error "clock trunk: no SS register latency in $block_clock_metrics"
}
close $metrics
set band_pins {}
set register_aim 0.0
foreach index [dict keys $band_groups] {
    dict set band_pins $index [registers_below [lindex [dict get $chains band$index] 3]]
    set register_aim [expr {max($register_aim, [mean_arrival [dict get $band_pins $index] SS])}]
}
set pin_names [lmap iterm $partition_pins { string cat [[$iterm getInst] getName] /clk }]
set register_aim [expr {max($register_aim, [mean_arrival $pin_names SS] + $block_latency - $trunk_pin_lag)}]
set pin_aim [expr {$register_aim - $block_latency + $trunk_pin_lag}]

# partition pins, the same stages on all four
set stages {}
while {[mean_arrival $pin_names SS] < $pin_aim - $trunk_stage_tolerance} {
    set stages [lmap index {0 1 2 3} { add_stage pin$index $trunk_master }]
}
if {[llength $stages]} {
    best_variant $stages [list mean_arrival $pin_names SS] $pin_aim
}
set pin_stages [llength [lsearch -all [lmap cell $trunk_cells { $cell getName }] clktrunk_pin0_delay*]]
puts "clock trunk: top registers aimed at [format %.1f $register_aim] ps at SS, partition pins at\
    [format %.1f [mean_arrival $pin_names SS]] ps for [format %.1f $pin_aim] ps\
    ([format %.1f $block_latency] ps in the partition), $pin_stages added stages"

# band groups onto the aim
foreach index [dict keys $band_groups] {
    set pins [dict get $band_pins $index]
    set stage ""
    while {[mean_arrival $pins SS] < $register_aim - $trunk_stage_tolerance} {
        set stage [add_stage band$index $trunk_master]
    }
    if {$stage ne ""} {
        best_variant [list $stage] [list mean_arrival $pins SS] $register_aim
    }
    set stages [llength [lsearch -all [lmap cell $trunk_cells { $cell getName }] clktrunk_band${index}_delay*]]
    puts "clock trunk: band group $index at [format %.1f [mean_arrival $pins SS]] ps at SS and\
        [format %.1f [mean_arrival $pins FF]] ps at FF, $stages delay stages"
}

# focus-macro leads over their launching registers, sized at FF
proc launch_pins {macro} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        if {[regexp {/(clk|VDD|VSS)$} [get_full_name $pin]]} continue
        foreach start [get_fanin -to $pin -startpoints_only] {
            if {[get_property $start is_port]} continue
            set cell [get_cells -of_objects $start]
            set clock [get_pins -of_objects $cell -filter "is_clock"]
            if {[llength $clock]} {
                dict set pins [get_full_name [lindex $clock 0]] 1
            }
        }
    }
    return [dict keys $pins]
}
proc macro_lead {launch pin scene} {
    return [expr {[mean_arrival $launch $scene] - [arrival_at $pin $scene]}]
}
foreach {inst iterm gate gate_clock} $memory_gates {
    set index [regsub -all {\D} [lindex [split [$inst getName] .] 1] ""]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set launch [launch_pins [$inst getName]]
    set stages 0
    while {[macro_lead $launch $pin FF] > $trunk_memory_lead + $trunk_stage_tolerance} {
        add_stage memory$index $trunk_master
        incr stages
    }

    # The chain keeps the length, as found or one stage longer, and the size
    # of its newest stage that come nearest both corners' aims, since chains
    # of different lengths drift apart from FF to SS.
    set best ""
    for {set length $stages} {$length <= $stages + 1} {incr length} {
        if {$length > $stages} {
            add_stage memory$index $trunk_master
        }
        set newest [[lindex [dict get $chains memory$index] 0] getInst]
        set found [$newest getMaster]
        set masters [list ""]
        if {$length > 0} {
            set masters [lmap name $trunk_variants { [ord::get_db] findMaster ${name}_ASAP7_75t_$trunk_threshold }]
        }
        foreach master $masters {
            if {$master ne ""} {
                $newest swapMaster $master
                estimate_parasitics -placement
            }
            set error [expr {max(abs([macro_lead $launch $pin FF] - $trunk_memory_lead),
                                 abs([macro_lead $launch $pin SS] - $trunk_memory_lead_slow))}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $length $master]
            }
        }
        if {$length > 0} {
            $newest swapMaster $found
        }
    }
    lassign $best error length master
    if {$length == $stages} {
        remove_stage memory$index
    }
    if {$length > 0} {
        [[lindex [dict get $chains memory$index] 0] getInst] swapMaster $master
    }
    estimate_parasitics -placement
    puts "clock trunk: $pin leads [llength $launch] launching registers by [format %.1f [macro_lead $launch $pin SS]] ps\
        at SS and [format %.1f [macro_lead $launch $pin FF]] ps at FF"
}


# Link registers count their port budgets from the mean register arrival,
# so their offset enters setup at SS and hold at FF. An input group gains
# by an offset early at FF, an output group by one early at SS and late at
# FF. Each group's chain keeps the length that scores best within
# link_offset_limit of the mean at both corners.
set all_registers [registers_below $clock_port_net]
proc link_score {pins direction weight} {
    global all_registers link_offset_limit
    set slow [expr {[mean_arrival $pins SS] - [mean_arrival $all_registers SS]}]
    set fast [expr {[mean_arrival $pins FF] - [mean_arrival $all_registers FF]}]
    set sign [expr {$direction eq "in" ? 1.0 : -1.0}]
    set score [expr {$sign * ($slow - $weight * $fast)}]

    # An offset past the limit costs far more than any gain, so that the
    # nearest length wins where none keeps within it. The flat tile counts
    # an input's hold at SS from the mean over all registers with 5%
    # derates, and an input group late at SS lost it.
    set excess [expr {max(0.0, abs($slow) - $link_offset_limit) + max(0.0, abs($fast) - $link_offset_limit)}]
    if {$direction eq "in"} {
        set excess [expr {$excess + max(0.0, $slow)}]
    }
    set score [expr {$score - 1000.0 * $excess}]
    return [list $score $slow $fast]
}
foreach {group ports direction weight} $link_ports {
    set pins [registers_below [lindex [dict get $chains link_$group] 3]]
    set best_length 0
    set best [link_score $pins $direction $weight]
    for {set length 1} {$length <= $link_chain_max} {incr length} {
        add_stage link_$group
        set score [link_score $pins $direction $weight]
        if {[lindex $score 0] > [lindex $best 0]} {
            set best_length $length
            set best $score
        }
    }
    for {set length $link_chain_max} {$length > $best_length} {incr length -1} {
        remove_stage link_$group
    }

    # the newest stage in the size that scores best, in the chain's threshold
    if {$best_length > 0} {
        set stage [[lindex [dict get $chains link_$group] 0] getInst]
        set kept [$stage getMaster]
        regexp {_(R|L|SL)$} [$kept getName] -> threshold
        foreach name $trunk_variants {
            set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$threshold]
            if {$master eq "NULL"} continue
            $stage swapMaster $master
            estimate_parasitics -placement
            set score [link_score $pins $direction $weight]
            if {[lindex $score 0] > [lindex $best 0]} {
                set kept $master
                set best $score
            }
        }
        $stage swapMaster $kept
        estimate_parasitics -placement
    }
    puts "clock trunk: [llength $pins] $group registers with $best_length delay stages, offset\
        [format %.1f [lindex $best 1]] ps at SS and [format %.1f [lindex $best 2]] ps at FF"
}

# taps at both corners
proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
foreach scene {SS FF} {
    set times [lmap pin $pin_names { arrival_at $pin $scene }]
    puts "clock trunk: $scene partition pins [lmap time $times { format %.1f $time }] ps, spread [format %.1f [spread $times]] ps"
    set times [lmap pin $all_registers { arrival_at $pin $scene }]
    puts "clock trunk: $scene top registers [format %.1f [tcl::mathfunc::min {*}$times]] to\
        [format %.1f [tcl::mathfunc::max {*}$times]] ps, mean [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] ps"
}
detailed_placement
foreach inst $trunk_cells {
    set_dont_touch [$inst getName]
}
puts "clock trunk: [llength $trunk_cells] trunk cells, [llength $tap_nets] taps, [llength $gated_nets] gated nets"
