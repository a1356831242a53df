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

# The tree reaches the partitions' clock pins up to 25 ps apart, and a
# partition clocked early loses that much of its input budgets. Every pin
# gets a clock buffer of its own, which the route stage can trim, and the
# early pins get more, one at a time, while each is more than the
# tolerance ahead of the latest at the slow corner.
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
if {[llength $block_clock_pins]} {
    estimate_parasitics -placement
    set latest [tcl::mathfunc::max {*}[lmap {inst iterm} $block_clock_pins {
        slow_clock_arrival [$inst getName]/clk
    }]]
    foreach {inst iterm} $block_clock_pins {
        set pin [$inst getName]/clk
        set arrival [slow_clock_arrival $pin]
        set added 0
        while {$latest - $arrival > $block_clock_tolerance && $added < 4} {
            insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [list $pin] -buffer_name clkblock_buf \
                -location [block_pin_place $inst $iterm]
            estimate_parasitics -placement
            set arrival [slow_clock_arrival $pin]
            incr added
        }
        puts "clock tree: $pin at [format %.1f $arrival] ps of [format %.1f $latest] ps, $added buffers added"
    }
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

# A branch with a buffer of its own takes the latest upper net that keeps
# the lead, judged by the net's arrival plus the branch's own delay, and
# the buffer moves to that net's driver. A branch without one is moved up
# from its leaf one level at a time.
if {[info exists memory_clock_lead]} {
    set upper_nets [upper_tree_nets [[$block findBTerm clk] getNet]]
    foreach {inst pin tree_input leaf_net} $memory_leaves {
        set memory_pin [$inst getName]/[[$pin getMTerm] getName]
        set target [expr {[register_arrival $leaf_net] - $memory_clock_lead}]
        set moves 0
        if {[string match clktap_buf* [[$tree_input getInst] getName]]} {
            set branch [expr {[slow_clock_arrival $memory_pin] - [net_driver_arrival [$tree_input getNet]]}]
            foreach candidate $upper_nets {
                if {[slow_clock_arrival $memory_pin] <= $target || $moves == 4} break
                lassign $candidate net arrival x y
                if {$arrival + $branch > $target} continue
                $tree_input disconnect
                $tree_input connect $net
                [$tree_input getInst] setLocation $x $y
                estimate_parasitics -placement
                incr moves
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
            [format %.1f $target] ps aimed at, on [[$tree_input getNet] getName] after $moves moves"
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
