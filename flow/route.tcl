source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $rc_rules
set block [ord::get_db_block]

# Detailed routing starts only from a global route that nearly meets setup.
estimate_parasitics -global_routing
set global_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$global_slack < $route_setup_floor} {
    error "setup slack at global route is [format %.1f $global_slack] ps, under $route_setup_floor ps: detailed routing not started"
}

detailed_route -output_drc $::env(OUTPUT).drc.rpt -droute_end_iter 64 -verbose 1

# The tree stage judged the clock on estimated wires.
extract_parasitics -ext_model_file $rc_rules -for_timing

# the late arrival of the rising clock edge at a pin, in ps
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
        error "no clock arrival at $pin"
    }
    return $late
}
proc other_threshold {name step} {
    set order {_R _L _SL}
    foreach suffix $order {
        if {[string match *$suffix $name]} {
            set next [expr {[lsearch $order $suffix] + ($step eq "faster" ? 1 : -1)}]
            if {$next < 0 || $next >= [llength $order]} {
                return ""
            }
            return [string range $name 0 end-[string length $suffix]][lindex $order $next]
        }
    }
    return ""
}
# The top's registers are trimmed too. The tree builder balances its gated
# branches only coarsely, so a gate or a register leaf whose registers come
# off the mean takes another threshold of the same footprint. A threshold
# swap moves a cell's delay about twice as far at SS as at FF, and wires
# move alike at both, so a branch balanced at SS alone can stay off at FF:
# each instance is judged at both corners, against each corner's mean over
# the register leaves, and keeps the threshold whose worse deviation,
# counted in that corner's tolerance, is the smallest.
proc sink_mean {net scene} {
    set times {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
            && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend times [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $scene]
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc gate_mean {gate scene} {
    set times {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set mean [sink_mean $net $scene]
        if {$mean ne ""} {
            lappend times $mean
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc leaf_mean {leaf scene} {
    return [sink_mean [[$leaf findITerm Y] getNet] $scene]
}
# the worse of the two corners' deviations, in tolerances
proc trim_badness {inst measure} {
    set worst 0.0
    foreach scene {SS FF} {
        set deviation [expr {[$measure $inst $scene] - $::trim_mean($scene)}]
        set worst [expr {max($worst, abs($deviation) / $::trim_tolerance($scene))}]
    }
    return $worst
}
proc trim_instance {inst measure} {
    set best [$inst getMaster]
    set best_badness [trim_badness $inst $measure]
    if {$best_badness <= 1.0} {
        return 0
    }
    set name [$best getName]
    foreach step {faster slower} {
        set master [other_threshold $name $step]
        while {$master ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            set badness [trim_badness $inst $measure]
            if {$badness < $best_badness} {
                set best [$inst getMaster]
                set best_badness $badness
            }
            set master [other_threshold $master $step]
        }
        $inst swapMaster $best
    }
    return [expr {[$best getName] ne $name}]
}

# whether a clock net hangs below a link register group's own tap, whose
# offset the tree stage chose on purpose
proc link_branch {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        if {[string match clktrunk_link_* [$driver getName]]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# A leaf whose every load is a register clock pin. A leaf that also feeds
# clock gates is left alone, since slowing it would delay their registers.
proc register_leaf {leaf} {
    set net [[$leaf findITerm Y] getNet]
    if {$net eq "NULL" || [link_branch $net]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$master isBlock] || [string match ICG* [$master getName]]} {
            return 0
        }
    }
    return 1
}
if {[info exists clock_trim_registers] && $clock_trim_registers} {
    if {[lsort $corners] ne {FF SS}} {
        error "clock trim: needs the corners SS and FF, has $corners"
    }
    set gates {}
    set leaves {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {[gate_mean $inst SS] ne ""} {
                lappend gates $inst
            }
        } elseif {[string match clkbuf* [$inst getName]] && [register_leaf $inst] && [leaf_mean $inst SS] ne ""} {
            lappend leaves $inst
        }
    }
    array set trim_tolerance [list SS $clock_trim_tolerance FF $clock_trim_tolerance_fast]
    foreach scene {SS FF} {
        set all [lmap leaf $leaves { leaf_mean $leaf $scene }]
        set trim_mean($scene) [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    }
    set gate_swaps 0
    foreach gate $gates {
        incr gate_swaps [trim_instance $gate gate_mean]
    }
    set leaf_swaps 0
    foreach leaf $leaves {
        incr leaf_swaps [trim_instance $leaf leaf_mean]
    }
    puts "clock trim: registers around [format %.1f $trim_mean(SS)] ps at SS and [format %.1f $trim_mean(FF)] ps at FF,\
        $gate_swaps gates and $leaf_swaps leaves on another threshold"
}

# A second pass works on the spread itself, since sign-off's clock skew is
# the spread of the register clock arrivals at the worse corner. It takes
# the earliest and the latest register at each corner, tries the next
# threshold of the same footprint on each buffer or clock gate above it
# (slower above the earliest, faster above the latest), and keeps the swap
# that narrows the wider of the two spreads most. Where several branches
# share an extreme, one swap cannot narrow it: a swap that leaves the wider
# spread as it is then counts if it brings the arrivals at that corner
# closer to their mean. Instances above a partition's or a memory's clock
# pin stay as they are, and so do the trunk's cells and the link registers,
# whose offsets the tree stage chose on purpose.
proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
# register clock pins below a clock net, and whether a block or a memory
# hangs below it too
proc registers_below_net {net} {
    set pins {}
    set blocks 0
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} {
                set blocks 1
            } elseif {[regexp {^(BUF|ICG)} [$master getName]]} {
                if {[[$iterm getMTerm] getName] in {A CLK}} {
                    lappend pending [tree_output $load]
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend pins [$load getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return [list $pins $blocks]
}
# buffers and clock gates from a register clock pin up to the root, each
# with the register pins below it, nearest first
proc movers_above {pin} {
    set movers {}
    set inst [$::block findInst [join [lrange [split $pin /] 0 end-1] /]]
    set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} break
        if {[string match clktrunk_* [$driver getName]]} break
        lassign [registers_below_net [tree_output $driver]] pins blocks
        if {$blocks || [llength $pins] > $::clock_trim_largest} break
        lappend movers $driver $pins
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return $movers
}
proc measure_pins {pins} {
    foreach pin $pins {
        foreach scene {SS FF} {
            set ::trim_arrival($scene,$pin) [clock_arrival $pin $scene]
        }
    }
}
# the wider of the two corners' spreads, and the sum of squared deviations
# from the mean at the corner whose spread is the wider
proc trim_objective {} {
    set widest -1.0
    foreach scene {SS FF} {
        set times [lmap pin $::trim_pins { set ::trim_arrival($scene,$pin) }]
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        if {$spread > $widest} {
            set widest $spread
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set squares 0.0
            foreach time $times {
                set squares [expr {$squares + ($time - $mean) ** 2}]
            }
        }
    }
    return [list $widest $squares]
}
proc trim_spread {scene} {
    set times [lmap pin $::trim_pins { set ::trim_arrival($scene,$pin) }]
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}
proc extreme_pin {scene which} {
    set best ""
    foreach pin $::trim_pins {
        set time $::trim_arrival($scene,$pin)
        if {$best eq "" || ($which eq "min" ? $time < $best_time : $time > $best_time)} {
            set best $pin
            set best_time $time
        }
    }
    return $best
}
# whether objective a is better than objective b
proc trim_better {a b} {
    lassign $a widest squares
    lassign $b best_widest best_squares
    return [expr {$widest < $best_widest - 0.05
                  || ($widest <= $best_widest && $squares < $best_squares * 0.9999)}]
}
if {[info exists clock_trim_registers] && $clock_trim_registers} {
    set trim_pins {}
    foreach pin [lindex [registers_below_net [[$block findBTerm clk] getNet]] 0] {
        set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
        if {![link_branch [[$inst findITerm [lindex [split $pin /] end]] getNet]]} {
            lappend trim_pins $pin
        }
    }
    measure_pins $trim_pins
    set first_ss [trim_spread SS]
    set first_ff [trim_spread FF]
    set objective [trim_objective]
    set swaps 0
    while {$swaps < $clock_trim_swaps} {
        set best ""
        set best_objective $objective
        set tried {}
        foreach scene {SS FF} {
            foreach {which step} {min slower max faster} {
                foreach {mover pins} [movers_above [extreme_pin $scene $which]] {
                    set before [$mover getMaster]
                    set master [other_threshold [$before getName] $step]
                    if {$master eq "" || "[$mover getName] $master" in $tried} continue
                    lappend tried "[$mover getName] $master"
                    foreach pin $pins {
                        foreach corner {SS FF} {
                            set saved($corner,$pin) $trim_arrival($corner,$pin)
                        }
                    }
                    $mover swapMaster [[ord::get_db] findMaster $master]
                    measure_pins $pins
                    set value [trim_objective]
                    if {[trim_better $value $best_objective]} {
                        set best $mover
                        set best_master $master
                        set best_pins $pins
                        set best_objective $value
                    }
                    $mover swapMaster $before
                    foreach pin $pins {
                        foreach corner {SS FF} {
                            set trim_arrival($corner,$pin) $saved($corner,$pin)
                        }
                    }
                    array unset saved
                }
            }
        }
        if {$best eq ""} break
        $best swapMaster [[ord::get_db] findMaster $best_master]
        measure_pins $best_pins
        set objective $best_objective
        incr swaps
    }
    # the stored arrivals are measured again in full, since a swap also
    # changes the load on the net above it
    measure_pins $trim_pins
    puts "clock trim: [llength $trim_pins] registers, $swaps threshold swaps in the second pass, spread at SS\
        [format %.1f $first_ss] to [format %.1f [trim_spread SS]] ps, at FF [format %.1f $first_ff] to\
        [format %.1f [trim_spread FF]] ps"
}

# timing and hold on extracted wires
repair_routed $setup_margin $hold_margin $rc_rules $::env(OUTPUT).drc.rpt

# The timing repair sees the limits with scan_en held, so a miss on the
# scan-enable tree is repaired in a round of its own.
extract_parasitics -ext_model_file $rc_rules -for_timing
set misses [limit_misses]
if {$misses} {
    puts "slew, capacitance and fanout misses after the timing repair: $misses, repaired"
    repair_routed_limits [get_property [get_clocks clk] period] $rc_rules $::env(OUTPUT).drc.rpt
}

# A repair's reroute can close a ring of wire on a net (seen on one CIC
# net of the tile), which the wiring check counts as a fault.
puts "wiring left to mend: [mend_wiring]"

# Every row gap gets a filler, the taps stay where they are.
filler_placement $fill_cells
global_connect
check_placement

# the router's own check over the filled layout
drt::check_drc -output_file $::env(OUTPUT).drc.rpt
set report [open $::env(OUTPUT).drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations: $violations"
set antennas [check_antennas -report_file $::env(OUTPUT).antenna.rpt]
puts "antenna violations: $antennas"
set faults [wiring_faults]
puts "wiring faults: $faults"

extract_parasitics -ext_model_file $rc_rules -for_timing
set misses [limit_misses]
puts "slew, capacitance and fanout misses with scan_en free: $misses"

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# A faulty route is kept aside for a look, and the stage fails.
if {$violations || $antennas || $faults || $misses} {
    write_db $::env(OUTPUT).faulty.odb
    error "route: $violations router violations, $antennas antenna violations, $faults wiring faults,\
        $misses limit misses"
}
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
