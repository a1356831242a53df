source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree is routed. The kit's
# default is a much more resistive layer.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Every macro clock pin has a clock gate of its own in the macro's wrapper.
# Each gate is placed at its pin, and its clock input leaves the clock net
# while the tree is built. On the tree the gates would get a macro branch
# of their own, clocked well ahead of the registers, and hold repair would
# pay for that gap.
set memory_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        set gate ""
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set gate [$driver getInst]
            }
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "clock tree: $pin_name is not driven by a clock gate"
        }
        lassign [$iterm getAvgXY] found x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        set gate_clock [$gate findITerm CLK]
        $gate_clock disconnect
        lappend memory_gates $inst $iterm $gate $gate_clock
    }
}
detailed_placement
puts "clock tree: [expr {[llength $memory_gates] / 4}] macro clock gates held off the tree"

build_clock_tree $clock_buffers $clock_max_slew $clock_max_skew

# Each memory hangs on the tree beside the leaf buffer nearest to it: its
# own buffer takes the leaf's input net, so its clock pins see about the
# same insertion delay as the registers around it. A leaf buffer would be
# slowed by the memory's clock pin load, which is some 40 times a flop's.
proc leaf_drivers {clock_net} {
    set leaves {}
    set pending [list $clock_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set out $pin
                }
            }
            set next [$out getNet]
            set branch 0
            set registers 0
            foreach load [$next getITerms] {
                if {![$load isInputSignal]} continue
                set master [[$load getInst] getMaster]
                if {[string match BUF* [$master getName]]} {
                    set branch 1
                } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
                    incr registers
                }
            }
            if {$branch} {
                lappend pending $next
            }
            # only leaves of registers count, not those of blocks or clock gates
            if {$registers} {
                lappend leaves [list $inst $net {*}[lrange [$out getAvgXY] 1 2] $next]
            }
        }
    }
    return $leaves
}

set leaves [leaf_drivers [[$block findBTerm clk] getNet]]
if {![llength $leaves]} {
    error "clock tree: no leaf buffer found under clk"
}
# Each macro gate takes the input net of the register leaf buffer nearest
# to it, so that its macro pin sees about the insertion delay of the
# registers around it. A buffer at the pin drives the macro's clock pin,
# whose load is some 40 times a flop's.
set memory_leaves {}
foreach {inst iterm gate gate_clock} $memory_gates {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf leaf_inst parent leaf_x leaf_y leaf_net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $parent
            set best_leaf $leaf_net
            set best_distance $distance
        }
    }
    $gate_clock connect $best
    insert_buffer -buffer_cell $clock_memory_buffer -net [[$gate findITerm GCLK] getNet] -buffer_name clkmem_buf \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

    # A gate far from its leaf gets a buffer of its own at the leaf, so
    # that the long wire to the gate does not slow the leaf's registers.
    set tree_input $gate_clock
    if {[ord::dbu_to_microns $best_distance] > $clock_tap_distance} {
        foreach leaf $leaves {
            if {[lindex $leaf 4] eq $best_leaf} {
                lassign $leaf leaf_inst parent leaf_x leaf_y
            }
        }
        set gate_pin [$gate getName]/[[$gate_clock getMTerm] getName]
        insert_buffer -buffer_cell $clock_memory_buffer -load_pins [list $gate_pin] -buffer_name clktap_buf \
            -location [list [ord::dbu_to_microns $leaf_x] [ord::dbu_to_microns $leaf_y]]
        foreach driver [[$gate_clock getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set tap [$driver getInst]
            }
        }
        set tree_input [$tap findITerm A]
    }
    puts "clock tree: [$gate getName] under [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its leaf"
    lappend memory_leaves $inst $iterm $tree_input $best_leaf
}

# A gated clock of ten registers or fewer can be left without a buffer of
# its own, which leaves its pins on the long net of the gate.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set buffered 0
    foreach iterm [$gated getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell $clock_leaf_buffer -net [$gated getName] -buffer_name clkgate_buf
    }
}
detailed_placement

# Port budgets follow the tree from here on: the SDC is read again with the
# tree built, so that each port delay counts from the mean arrival.
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each partition's registers are clocked with the top's where the tree
# allows it. The flat tile counts its port budgets from the mean over all
# registers, most of which lie in the partitions, and with the partitions'
# registers some 30 ps after the top's that mean left the link inputs short.
# A partition's clock pin is aimed at the top's mean register arrival less
# the partition's own mean register latency, both at the slow corner. Every
# pin gets a clock buffer of its own, which the route stage can trim.
proc slow_clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
    if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
        error "no clock arrival at $pin"
    }
    return $late
}
set block_clock_pins {}
foreach inst [$block getInsts] {
    if {![info exists partition_master] || [[$inst getMaster] getName] ne $partition_master} continue
    set iterm [$inst findITerm clk]
    if {$iterm ne "NULL"} {
        lappend block_clock_pins $inst $iterm
    }
}
proc block_pin_place {inst iterm} {
    global macro_keepout
    lassign [$iterm getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - 2 * $macro_keepout}]]
}
foreach {inst iterm} $block_clock_pins {
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [list [$inst getName]/clk] -buffer_name clkblock_buf \
        -location [block_pin_place $inst $iterm]
}
# The focus-table macros need 50 ps of hold on every input at every
# corner. Clocked with the registers beside them, their 414 inputs took
# about five hold buffers each. Their clock is taken from higher up the
# tree instead, until it leads those registers by the setting, which the
# setup slack of their address inputs pays for.
proc driver_input_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                return [list [$pin getNet]]
            }
        }
    }
    return ""
}
proc register_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return [slow_clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    error "no register clock pin on [$net getName]"
}
# Upper nets of the tree, without register leaves, with the arrival at
# their drivers
proc upper_tree_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match clkbuf* [$inst getName]]} continue
            set out [$inst findITerm Y]
            if {[$out getNet] eq "NULL"} continue
            lappend pending [$out getNet]
            set upper 1
            foreach load [[$out getNet] getITerms] {
                if {[$load isInputSignal] && ![string match clkbuf* [[$load getInst] getName]]} {
                    set upper 0
                }
            }
            if {!$upper} continue
            lassign [$out getAvgXY] found_xy x y
            lappend found [list [$out getNet] [slow_clock_arrival [$inst getName]/Y] $x $y]
        }
    }
    return [lsort -real -decreasing -index 1 $found]
}
proc net_driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [slow_clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    error "no driver on [$net getName]"
}

# A branch with a buffer of its own is tried on the upper nets that could
# keep the lead, judged by the net's arrival plus the branch's own delay,
# latest first, with the buffer at each net's driver. The longer wire from
# a far driver slows the branch beyond that estimate, so each try is timed,
# and the branch keeps the latest net that meets the lead, or else the one
# that comes nearest to it. A branch without a buffer is moved up from its
# leaf one level at a time.
if {[info exists memory_clock_lead]} {
    set upper_nets [upper_tree_nets [[$block findBTerm clk] getNet]]
    foreach {inst pin tree_input leaf_net} $memory_leaves {
        set memory_pin [$inst getName]/[[$pin getMTerm] getName]
        set target [expr {[register_arrival $leaf_net] - $memory_clock_lead}]
        set moves 0
        if {[string match clktap_buf* [[$tree_input getInst] getName]]} {
            set tap [$tree_input getInst]
            set best [list [$tree_input getNet] {*}[lrange [$tap getLocation] 0 1] [slow_clock_arrival $memory_pin]]
            set branch [expr {[lindex $best 3] - [net_driver_arrival [$tree_input getNet]]}]
            if {[lindex $best 3] > $target} {
                foreach candidate $upper_nets {
                    if {$moves == 8} break
                    lassign $candidate net arrival x y
                    if {$arrival + $branch > $target} continue
                    $tree_input disconnect
                    $tree_input connect $net
                    $tap setLocation $x $y
                    estimate_parasitics -placement
                    incr moves
                    set time [slow_clock_arrival $memory_pin]
                    set best_time [lindex $best 3]
                    if {($time <= $target && ($best_time > $target || $time > $best_time))
                        || ($time > $target && $best_time > $target && $time < $best_time)} {
                        set best [list $net $x $y $time]
                    }
                }
                lassign $best net x y
                $tree_input disconnect
                $tree_input connect $net
                $tap setLocation $x $y
                estimate_parasitics -placement
            }
        } else {
            while {[slow_clock_arrival $memory_pin] > $target} {
                set upper [driver_input_net [$tree_input getNet]]
                if {$upper eq ""} break
                $tree_input disconnect
                $tree_input connect [lindex $upper 0]
                estimate_parasitics -placement
                incr moves
            }
        }
        puts "clock tree: $memory_pin at [format %.1f [slow_clock_arrival $memory_pin]] ps,\
            [format %.1f $target] ps aimed at, on [[$tree_input getNet] getName] after $moves tries"
    }
}

# The link registers at the dl_* and ul_* pins count their 193 ps from the
# mean register arrival, so their own offset from it enters setup at SS and
# hold at FF; the builder left the dl_* registers up to 20 ps late at FF.
# Where hold at FF is mended with buffers, each ps of it costs the group's
# weight in ps at SS, so an input register gains by an offset that is late
# at SS and early at FF; an output register, whose hold is met without
# buffers, gains by an offset that is early at SS. Each group gets a leaf
# buffer of its own, whose input is tried on the clock nets near it behind
# the same clock gate, and keeps the net that scores best within
# link_offset_limit of the mean at both corners.
proc arrival_at {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}
proc register_means {} {
    foreach scene {SS FF} {
        set times {}
        foreach pin [all_registers -clock_pins -edge_triggered] {
            set cell [get_cells -of_objects $pin]
            set inst [$::block findInst [get_full_name $cell]]
            if {[[$inst getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} continue
            lappend times [arrival_at $pin $scene]
        }
        set mean($scene) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return [list $mean(SS) $mean(FF)]
}
# a group's mean offsets at SS and FF, and their score; below -1e6 where
# an offset passes the limit
proc group_score {pins means direction weight} {
    set offsets {}
    foreach scene {SS FF} mean $means {
        set times [lmap pin $pins { arrival_at $pin $scene }]
        lappend offsets [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    }
    lassign $offsets slow fast
    set sign [expr {$direction eq "in" ? 1.0 : -1.0}]
    set score [expr {$sign * ($slow - $weight * $fast)}]
    if {max(abs($slow), abs($fast)) > $::link_offset_limit} {
        set score [expr {$score - 1e6}]
    }
    return [list $score $slow $fast]
}
# the clock gate above a clock net, or root for the free-running clock
proc clock_source {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return root
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}
if {[info exists link_ports]} {
    set means [register_means]
    foreach {group ports direction weight} $link_ports {
        set ends [expr {$direction eq "in" ? [port_endpoints [get_ports $ports]] : [port_startpoints [get_ports $ports]]}]
        set pins {}
        set names {}
        foreach pin $ends {
            if {[get_property $pin is_port]} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {[[$inst getMaster] isBlock]} continue
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
            lappend names "[$inst getName]/CLK"
            lappend pins [sta::db_to_sta_pin $clock]
        }
        if {![llength $pins]} {
            error "clock tree: no register at the $group pins"
        }
        set source [clock_source [[$block findITerm [lindex $names 0]] getNet]]
        set x 0.0
        set y 0.0
        foreach name $names {
            set iterm [$block findITerm $name]
            if {[clock_source [$iterm getNet]] ne $source} {
                error "clock tree: the $group registers lie behind different clock gates"
            }
            set original($name) [$iterm getNet]
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + [ord::dbu_to_microns $pin_x] / [llength $names]}]
            set y [expr {$y + [ord::dbu_to_microns $pin_y] / [llength $names]}]
        }
        set before [group_score $pins $means $direction $weight]

        # all of the group's clock pins on one leaf net, under a new leaf
        set shared $original([lindex $names 0])
        foreach name $names {
            set iterm [$block findITerm $name]
            if {[$iterm getNet] ne $shared} {
                $iterm disconnect
                $iterm connect $shared
            }
        }
        insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $names -buffer_name clklink_buf_$group \
            -location [list $x $y]
        set leaf ""
        foreach driver [[[$block findITerm [lindex $names 0]] getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set leaf [$driver getInst]
            }
        }
        set input [$leaf findITerm A]
        set head $input
        set best [list 0 [$input getNet]]
        estimate_parasitics -placement
        set best_score [group_score $pins $means $direction $weight]
        set candidates {}
        foreach inst [$block getInsts] {
            if {![regexp {^clk(buf|tap)} [$inst getName]] || $inst eq $leaf} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [clock_source $net] ne $source} continue
            lassign [[$inst findITerm Y] getAvgXY] found net_x net_y
            if {abs([ord::dbu_to_microns $net_x] - $x) + abs([ord::dbu_to_microns $net_y] - $y) <= $clock_tap_distance * 2} {
                lappend candidates $net
            }
        }

        # Each length of the delay chain above the leaf is tried on every
        # candidate net, the chain growing by one slow buffer at a time at
        # the leaf's input.
        set tries 0
        set chain_length [expr {$weight > 0 ? $link_chain_max : 0}]
        for {set length 0} {$length <= $chain_length} {incr length} {
            if {$length > 0} {
                insert_buffer -buffer_cell $link_delay_buffer -load_pins [list [$leaf getName]/A] \
                    -buffer_name clklink_delay_$group -location [list $x $y]
                if {$length == 1} {
                    foreach driver [[$input getNet] getITerms] {
                        if {[$driver isOutputSignal]} {
                            set head [[$driver getInst] findITerm A]
                        }
                    }
                }
            }
            foreach net $candidates {
                $head disconnect
                $head connect $net
                estimate_parasitics -placement
                incr tries
                set score [group_score $pins $means $direction $weight]
                if {[lindex $score 0] > [lindex $best_score 0]} {
                    set best [list $length $net]
                    set best_score $score
                }
            }
        }

        # the chain cut back to the best length, nearest the leaf first
        lassign $best best_length best_net
        for {set length $chain_length} {$length > $best_length} {incr length -1} {
            set driver ""
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            set upper [[$driver findITerm A] getNet]
            set lower [$input getNet]
            $input disconnect
            [$driver findITerm A] disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $lower
            if {$length == 1} {
                set head $input
                $input connect $upper
            } else {
                $input connect $upper
            }
        }

        # The leaf stays only where it brings the group nearer its aim.
        if {[lindex $best_score 0] > [lindex $before 0]} {
            $head disconnect
            $head connect $best_net
            set kept "on [$best_net getName] with $best_length delay buffers"
        } else {
            set leaf_net [[$leaf findITerm Y] getNet]
            foreach name $names {
                set iterm [$block findITerm $name]
                $iterm disconnect
                $iterm connect $original($name)
            }
            $input disconnect
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $leaf_net
            set best_score $before
            set kept "left where the tree put them"
        }
        estimate_parasitics -placement
        puts "clock tree: [llength $pins] $group registers $kept after $tries tries, offset at SS and FF\
            [format %.1f [lindex $before 1]] and [format %.1f [lindex $before 2]] ps to\
            [format %.1f [lindex $best_score 1]] and [format %.1f [lindex $best_score 2]] ps"
    }
}

# The partitions' clock pins against their aim. The first buffer in front
# of each pin is tried on the clock nets near it, and keeps the net that
# brings the pin nearest the aim; the pins at the ends of the tile lie far
# from the tree's upper levels and stay later. A pin that comes early gets
# more buffers, one at a time.
if {[llength $block_clock_pins]} {
    set metrics [open $block_clock_metrics]
    if {![regexp -line {^SS_registers_latency_mean ([\d.]+)} [read $metrics] -> block_latency]} {
        error "clock tree: no SS register latency in $block_clock_metrics"
    }
    close $metrics
    estimate_parasitics -placement
    set block_target [expr {[lindex [register_means] 0] - $block_latency}]
    foreach {inst iterm} $block_clock_pins {
        set pin [$inst getName]/clk
        lassign [block_pin_place $inst $iterm] x y

        # the buffer nearest the tree, in front of the pin
        set first ""
        set net [$iterm getNet]
        while {1} {
            set driver ""
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    set driver [$load getInst]
                }
            }
            if {$driver eq "" || ![string match clkblock_buf* [$driver getName]]} break
            set first $driver
            set net [[$driver findITerm A] getNet]
        }
        set input [$first findITerm A]
        set best [$input getNet]
        set best_arrival [slow_clock_arrival $pin]
        set tries 0
        foreach candidate [$block getInsts] {
            if {![string match clkbuf* [$candidate getName]]} continue
            set net [[$candidate findITerm Y] getNet]
            if {$net eq "NULL" || $net eq $best || [clock_source $net] ne "root"} continue
            lassign [[$candidate findITerm Y] getAvgXY] found net_x net_y
            if {abs([ord::dbu_to_microns $net_x] - $x) + abs([ord::dbu_to_microns $net_y] - $y) > $block_tap_reach} continue
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            incr tries
            set time [slow_clock_arrival $pin]
            if {abs($time - $block_target) < abs($best_arrival - $block_target)} {
                set best $net
                set best_arrival $time
            }
        }
        $input disconnect
        $input connect $best
        estimate_parasitics -placement
        set arrival [slow_clock_arrival $pin]
        set added 0
        while {$block_target - $arrival > $block_clock_tolerance && $added < 4} {
            insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [list $pin] -buffer_name clkblock_buf \
                -location [block_pin_place $inst $iterm]
            estimate_parasitics -placement
            set arrival [slow_clock_arrival $pin]
            incr added
        }
        puts "clock tree: $pin at [format %.1f $arrival] ps, [format %.1f $block_target] ps aimed at\
            ([format %.1f $block_latency] ps in the partition), on [$best getName] after $tries tries,\
            $added buffers added"
    }
}

report_clock_latency
report_clock_skew

# timing and hold with the tree
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
