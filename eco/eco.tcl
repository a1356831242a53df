source flow/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $rc_rules
set block [ord::get_db_block]
set output $::env(OUTPUT)

proc slack_line {label} {
    puts "$label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
        hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

foreach corner $corners {
    read_spef -corner $corner [string map [list @CORNER@ $corner] $::env(SPEF)]
}

# registers by their source names, from the synthesis record of the base
set record {}
set file [open $::env(REGISTERS)]
foreach line [split [read $file] "\n"] {
    if {[string index $line 0] eq "#" || $line eq ""} continue
    lassign [split $line "\t"] source fate instance pin polarity
    dict set record $source [list $instance $pin $polarity]
}
close $file

proc register {source} {
    if {![dict exists $::record $source]} {
        error "eco: no register $source in the synthesis record"
    }
    lassign [dict get $::record $source] name pin polarity
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: register $source ($name) is not in the layout"
    }
    return [list $inst $pin $polarity]
}

# the nets that carry one signal, each with its polarity against the given
# net (1 for the same), through buffers and inverters
proc signal_nets {net} {
    set found [list [list $net 1]]
    set seen [list $net]
    set pending [list [list $net 1]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] current polarity
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set next_polarity $polarity
            } elseif {[string match INV* $master]} {
                set next_polarity [expr {!$polarity}]
            } else {
                continue
            }
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL" && $next ni $seen} {
                lappend seen $next
                lappend found [list $next $next_polarity]
                lappend pending [list $next $next_polarity]
            }
        }
    }
    return $found
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Of the nets that carry a signal in the polarity asked for, within reach
# of the group, the one with the most setup slack at its driver. A new load
# on a net that a critical path uses would slow that path: on the reset
# register's own output, a scan flop's weak QN, it cost 21.7 ps.
proc best_net {net polarity {skip 0}} {
    set best ""
    foreach candidate [lrange [signal_nets $net] $skip end] {
        lassign $candidate candidate_net candidate_polarity
        if {$candidate_polarity != $polarity} continue
        set driver [driver_pin $candidate_net]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $::group_x) + abs($y - $::group_y)}]
        if {$distance > 2 * [ord::microns_to_dbu $::spare_reach]} continue
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} {
            set slack 1e9
        }
        if {$best eq "" || $slack > $best_slack || ($slack == $best_slack && $distance < $best_distance)} {
            set best $candidate_net
            set best_slack $slack
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no net of [$net getName] in reach of the group"
    }
    return $best
}

# source nets: the frame start, the uplink reset and the word-valid
# condition, found from the registers that own them
lassign [register {u_framer/wait_q[4]}] start_reg start_pin start_polarity
lassign [register {u_timing_gen/rst_n_q}] reset_reg reset_pin reset_polarity
lassign [register {u_framer/ul_data[19]}] valid_reg valid_pin valid_polarity
if {$start_polarity ne "inverted" || $reset_polarity ne "inverted"} {
    error "eco: the start and reset registers were expected to give their complement"
}
set valid [[$valid_reg findITerm D] getNet]

# Bit 16 keeps its own register in the base (synthesis keeps every
# register of the RTL), with D on a tie cell and QN through an inverter to
# its port buffer. The change loads that register.
lassign [register {u_framer/ul_data[16]}] bit_reg bit_pin bit_polarity
if {$bit_pin ne "QN" || $bit_polarity ne "inverted"} {
    error "eco: ul_data\[16\] was expected on an inverting register output"
}
set bit_tie [[$bit_reg findITerm D] getNet]

# The spare group nearest to the registers that the new logic joins. The
# uplink registers stand at the far edge of the link region, 30 um from the
# link pins and their group, and the word-valid path has the least slack.
set sum_x 0
set sum_y 0
foreach inst [list $start_reg $reset_reg $valid_reg $bit_reg] {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set logic_x [expr {$sum_x / 4}]
set logic_y [expr {$sum_y / 4}]
set group ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_flop0$} [$inst getName] -> name]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $logic_x) + abs($y - $logic_y)}]
    if {$group eq "" || $distance < $group_distance} {
        set group $name
        set group_x $x
        set group_y $y
        set group_distance $distance
    }
}
if {$group eq ""} {
    error "eco: no spare group found"
}
puts "eco: spare group $group, [format %.1f [ord::dbu_to_microns $group_distance]] um from the registers' centre"
proc spare {name} {
    set inst [$::block findInst "spare_${::group}_$name"]
    if {$inst eq "NULL"} {
        error "eco: no spare $name in group $::group"
    }
    return $inst
}

# the source nets, each where a new load costs the least slack
set start_n [best_net [[$start_reg findITerm $start_pin] getNet] 1]
set reset_q_n [best_net [[$reset_reg findITerm $reset_pin] getNet] 1]
# rst_n is taken behind its port buffer, which stays the port's one load
set reset_port [best_net [[$block findBTerm rst_n] getNet] 1 1]
puts "eco: start (inverted) [$start_n getName], rst_n_q (inverted) [$reset_q_n getName],\
    rst_n [$reset_port getName], word valid [$valid getName]"

slack_line "eco: base"
set touched [list $start_n $reset_q_n $reset_port $valid $bit_tie]

global_route -start_incremental

# Logic, with seq the sequence register's value and X = seq ^ start:
#   seq_q next  = rst_n & rst_n_q & X
#   bit 16 next = valid & ~X
# The flops give QN only, so X is taken as the XOR of both complements.
set used {xor2 xnor2 nand2 nor2 and2 flop0}
foreach name $used {
    [spare $name] setDoNotTouch 0
}
set tie_low [[[spare tielo] findITerm L] getNet]
$tie_low setDoNotTouch 0
lappend touched $tie_low
proc rewire {inst pin net} {
    set iterm [[spare $inst] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}
proc new_net {name} {
    set net [odb::dbNet_create $::block "eco_$name"]
    lappend ::touched $net
    return $net
}
set seq_n [[[spare flop0] findITerm QN] getNet]
lappend touched $seq_n

set toggle [new_net seq_toggle]
rewire xor2 A $seq_n
rewire xor2 B $start_n
[[spare xor2] findITerm Y] connect $toggle

set hold [new_net seq_hold]
rewire xnor2 A $seq_n
rewire xnor2 B $start_n
[[spare xnor2] findITerm Y] connect $hold

set toggle_n [new_net seq_toggle_n]
rewire nand2 A $reset_port
rewire nand2 B $toggle
[[spare nand2] findITerm Y] connect $toggle_n

set seq_next [new_net seq_next]
rewire nor2 A $toggle_n
rewire nor2 B $reset_q_n
[[spare nor2] findITerm Y] connect $seq_next
rewire flop0 D $seq_next

set bit_next [new_net bit16_next]
rewire and2 A $valid
rewire and2 B $hold
[[spare and2] findITerm Y] connect $bit_next
[$bit_reg findITerm D] disconnect
[$bit_reg findITerm D] connect $bit_next

foreach name $used {
    if {$name ne "flop0"} {
        [spare $name] setDoNotTouch 1
    }
}
$tie_low setDoNotTouch 1
puts "eco: spares used [join [lmap name $used { string cat spare_${group}_$name }] { }]"

# the tie cell that held bit 16 low is left with no load
if {[llength [$bit_tie getITerms]] == 1} {
    [lindex [$bit_tie getITerms] 0] disconnect
    set touched [lsearch -all -inline -not -exact $touched $bit_tie]
    odb::dbNet_destroy $bit_tie
}

set rerouted {}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}
global_route -end_incremental
puts "eco: [llength $rerouted] nets routed again: [join $rerouted { }]"

detailed_route -output_drc $output.drc.rpt -droute_end_iter 64 -verbose 1

# the router's own checks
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
slack_line "eco: routed"
set misses [limit_misses]
puts "slew, capacitance and fanout misses with scan_en free: $misses"
report_checks -path_delay max -to [get_ports {ul_data[16]}] -format full_clock_expanded
report_checks -path_delay min -to [get_ports {ul_data[16]}] -format full_clock_expanded
report_checks -path_delay max -to [get_pins spare_${group}_flop0/D]
report_checks -path_delay max -to [get_pins [$bit_reg getName]/D]
report_checks -path_delay min -to [get_pins spare_${group}_flop0/D]
report_checks -path_delay min -to [get_pins [$bit_reg getName]/D]

if {$violations || $antennas || $faults || $misses} {
    write_db $output.faulty.odb
    error "eco: $violations router violations, $antennas antenna violations, $faults wiring faults,\
        $misses limit misses"
}
write_db $output.odb
