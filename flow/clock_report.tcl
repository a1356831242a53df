source flow/open.tcl
if {[info exists ::env(SPEF)]} {
    foreach corner $corners {
        read_spef -corner $corner [string map [list @CORNER@ $corner] $::env(SPEF)]
    }
} else {
    estimate_parasitics -placement
}

# register clock pins, without memories and clock gates
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
    dict set registers [get_full_name $cell] $pin
}

# registers that launch to an output port or capture from an input port,
# scan and clock ports aside
set port_registers {}
set inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk|scan_)} [get_full_name $port]]} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend outputs $port
    }
}
foreach pin [concat [port_endpoints $inputs] [port_startpoints $outputs]] {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
        dict set port_registers $name 1
    }
}

# Latency of a rising clock edge at a pin, midway between its early and
# late arrival, in ps.
proc latency {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $mean $high]
}

set metrics [open $::env(REPORT).metrics w]
set table [open $::env(REPORT).rpt w]
puts $table [format "%-6s %-15s %6s %8s %8s %8s %8s %12s" corner group pins min mean max skew "off the mean"]
foreach corner $corners {
    set all {}
    set at_ports {}
    dict for {name pin} $registers {
        set time [latency $pin $corner]
        if {$time eq ""} continue
        lappend all $time
        if {[dict exists $port_registers $name]} {
            lappend at_ports $time
        }
    }
    lassign [summary $all] low mean high
    set rows [list registers $all port\ registers $at_ports]
    set memories {}
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set time [latency [sta::db_to_sta_pin $iterm] $corner]
            if {$time eq ""} continue
            if {[$master getName] in $macro_masters} {
                lappend memories $time
            } else {
                lappend blocks $time
            }
        }
    }
    if {[llength $memories]} {
        lappend rows memory\ pins $memories
    }
    if {[llength $blocks]} {
        lappend rows block\ clock\ pins $blocks
    }
    foreach {group values} $rows {
        lassign [summary $values] group_low group_mean group_high
        set off [expr {max($group_high - $mean, $mean - $group_low)}]
        puts $table [format "%-6s %-15s %6d %8.1f %8.1f %8.1f %8.1f %12.1f" $corner $group [llength $values] \
            $group_low $group_mean $group_high [expr {$group_high - $group_low}] $off]
        set key [string map {" " _} $group]
        puts $metrics "${corner}_${key}_latency_mean [format %.1f $group_mean]"
        puts $metrics "${corner}_${key}_skew [format %.1f [expr {$group_high - $group_low}]]"
        puts $metrics "${corner}_${key}_off_mean [format %.1f $off]"
    }
}
close $table
close $metrics
