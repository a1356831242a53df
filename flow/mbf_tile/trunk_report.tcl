source flow/open.tcl
foreach corner $corners {
    read_spef -corner $corner [string map [list @CORNER@ $corner] $::env(SPEF)]
}
set block [ord::get_db_block]

proc arrival_at {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "trunk report: no clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# top registers, as the clock report counts them
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} continue
    lappend registers $pin
}
set pins {}
set trunk {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend pins [$inst getName]/clk
    } elseif {[string match clktrunk_* [$inst getName]]} {
        lappend trunk [$inst getName]
    }
}
if {[llength $pins] != $partition_count || ![llength $trunk]} {
    error "trunk report: [llength $pins] partition pins and [llength $trunk] trunk cells"
}
set metrics_file [open $block_clock_metrics]
if {![regexp -line {^SS_registers_latency_mean ([\d.]+)} [read $metrics_file] -> block_latency]} {
    error "trunk report: no SS register latency in $block_clock_metrics"
}
close $metrics_file

set table [open $::env(REPORT).rpt w]
set metrics [open $::env(REPORT).metrics w]

# every trunk cell at both corners
puts $table [format "%-28s %-22s %8s %8s" cell master SS FF]
foreach name [lsort -dictionary $trunk] {
    set master [[[$block findInst $name] getMaster] getName]
    puts $table [format "%-28s %-22s %8.1f %8.1f" $name $master [arrival_at $name/Y SS] [arrival_at $name/Y FF]]
}

# partition pins against the top's mean less the partition's latency
set failures {}
puts $table ""
puts $table [format "%-6s %-12s %8s %8s %8s" corner pin arrival aim lag]
foreach corner {SS FF} limit [list $trunk_pin_window $trunk_pin_window_fast] {
    set register_mean [mean [lmap pin $registers { arrival_at $pin $corner }]]
    set times {}
    foreach pin $pins {
        set time [arrival_at $pin $corner]
        lappend times $time
        if {$corner eq "SS"} {
            set aim [expr {$register_mean - $block_latency}]
            puts $table [format "%-6s %-12s %8.1f %8.1f %8.1f" $corner $pin $time $aim [expr {$time - $aim}]]
            lappend lags [expr {$time - $aim}]
        } else {
            puts $table [format "%-6s %-12s %8.1f %8s %8s" $corner $pin $time - -]
        }
    }
    set window [spread $times]
    puts $metrics "${corner}_partition_pins_mean [format %.1f [mean $times]]"
    puts $metrics "${corner}_partition_pins_spread [format %.1f $window]"
    puts $metrics "${corner}_top_registers_mean [format %.1f $register_mean]"
    if {$window > $limit} {
        lappend failures "partition pins spread over [format %.1f $window] ps at $corner, over $limit ps"
    }
}
set lag [tcl::mathfunc::min {*}$lags]
puts $metrics "SS_partition_pins_lag_min [format %.1f $lag]"
puts $metrics "SS_partition_pins_lag_mean [format %.1f [mean $lags]]"
if {$lag < 0} {
    lappend failures "a partition pin comes [format %.1f [expr {-$lag}]] ps before the top's mean less the partition's latency at SS"
}
foreach failure $failures {
    puts $table "FAIL $failure"
}
close $table
close $metrics
if {[llength $failures]} {
    error "trunk report: [join $failures {, }]"
}
