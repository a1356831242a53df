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
# A cell placed by hand inside a region joins the region's group, or the
# legalizer would move it out.
proc join_region {inst} {
    global block
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                foreach group [$region getGroups] {
                    $group addInst $inst
                }
            }
        }
    }
}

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
        join_region $gate
        set gate_clock [$gate findITerm CLK]
        $gate_clock disconnect
        lappend memory_gates $inst $iterm $gate $gate_clock
    }
}
detailed_placement

# Timing repair would move a gate off its pin, so each is held where it
# was legalized.
foreach {inst iterm gate gate_clock} $memory_gates {
    $gate setPlacementStatus FIRM
}

# A gated clock of ten registers or fewer can be left without a buffer of
# its own, which leaves its pins on the long net of the gate.
proc buffer_small_gates {} {
    global block clock_leaf_buffer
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
}

puts "clock tree: [expr {[llength $memory_gates] / 4}] macro clock gates held off the tree"

if {[info exists clock_trunk]} {
    source $clock_trunk
} else {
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
    buffer_small_gates
    detailed_placement

    # Port budgets follow the tree from here on: the SDC is read again with the
    # tree built, so that each port delay counts from the mean arrival.
    set ::clock_tree_built 1
    read_sdc constraints/$design.$mode.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    proc slow_clock_arrival {pin} {
        with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
        if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
            error "no clock arrival at $pin"
        }
        return $late
    }
    # A macro's clock is taken from higher up the tree until it leads the
    # registers beside it by the setting (none in the partition, whose gate
    # and buffer put a macro pin one cell behind its leaf).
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
}

# scan chains by clock leaf
source flow/scan_leaf.tcl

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
