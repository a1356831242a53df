set ::env(CORNER) TT
source flow/open.tcl

# netlist of the stage for the workload run
if {[info exists ::env(NETLIST)]} {
    write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $::env(NETLIST)
    exit
}

# wires from the placement, the clock on M5 as flow/cts.tcl estimates it
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# workload activity
set out $::env(REPORT)
file delete $out.metrics $out.rpt
set saif $::env(SAIF)
set run_record [file rootname $saif].txt
if {![file exists $saif] || ![file exists $run_record]} {
    error "power: no workload activity, $saif or $run_record is missing"
}
set record [open $run_record]
foreach line [split [string trim [read $record]] \n] {
    regexp {^(\S+)\s+(.*)$} $line -> key value
    set run($key) $value
}
close $record
read_saif -scope $run(scope) $saif

# Every pin without an activity of its own would take a default toggle
# rate, so more than a few of them make the estimate meaningless.
with_output_to_variable annotation {report_activity_annotation}
set pins 0
set unannotated 0
foreach {line source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
    incr pins $count
    if {$source eq "unannotated"} {
        incr unannotated $count
    }
}
if {$pins == 0} {
    error "power: no pins counted by the activity annotation"
}
set unannotated_share [expr {double($unannotated) / $pins}]
if {$unannotated_share > 0.05} {
    error "power: $unannotated of $pins pins ([format %.1f [expr {100 * $unannotated_share}]]%) have no activity from $saif"
}

# Power of a list of instances, summed in mW by internal, switching,
# leakage and total, and their count.
proc power_mw {args} {
    with_output_to_variable text {report_power -digits 6 {*}$args}
    set sums {0.0 0.0 0.0 0.0}
    set count 0
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] < 5 || ![string is double -strict [lindex $words 0]]} continue
        set sums [lmap sum $sums value [lrange $words 0 3] { expr {$sum + 1e3 * $value} }]
        incr count
    }
    return [list $sums $count]
}

proc figure {value} {
    return [format %.3f $value]
}

# groups
with_output_to_variable text {report_power -digits 6}
set groups {}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        error "power: no $group group in report_power"
    }
    dict set groups $group [lmap value [list $internal $switching $leakage $total] { expr {1e3 * $value} }]
}
set total [lindex [dict get $groups Total] 3]
set leakage [lindex [dict get $groups Total] 2]

# macros by master
set macro_groups {delay_line fakeregfile_64x64 focus fakeram_256x128}
foreach {name master} $macro_groups {
    set cells [get_cells -quiet -filter "ref_name == $master"]
    if {[llength $cells]} {
        lassign [power_mw -instances $cells] macro_sums($name) macro_count($name)
    } else {
        lassign {{0.0 0.0 0.0 0.0} 0} macro_sums($name) macro_count($name)
    }
    set macro_mw($name) [lindex $macro_sums($name) 3]
}

# The partitions in the tile are seen through their timing view, which
# carries no power of theirs. Each is added at its own estimate instead.
set partition_count 0
set partition_view_mw 0.0
if {[info exists partition_master]} {
    set cells [get_cells -quiet -filter "ref_name == $partition_master"]
    if {[llength $cells]} {
        lassign [power_mw -instances $cells] sums partition_count
        set partition_view_mw [lindex $sums 3]
    }
}
set own_mw [expr {$total - $partition_view_mw}]
set other_macro_mw [expr {[lindex [dict get $groups Macro] 3] - $macro_mw(delay_line) - $macro_mw(focus) - $partition_view_mw}]
if {abs($other_macro_mw) > 0.001} {
    error "power: [format %.3f $other_macro_mw] mW of macros of no known master"
}

# metrics
set metrics [open $out.metrics w]
puts $metrics "power_mw [figure $own_mw]"
puts $metrics "delay_line_macros_mw [figure $macro_mw(delay_line)]"
puts $metrics "focus_macros_mw [figure $macro_mw(focus)]"
puts $metrics "clock_mw [figure [lindex [dict get $groups Clock] 3]]"
puts $metrics "registers_mw [figure [lindex [dict get $groups Sequential] 3]]"
puts $metrics "logic_mw [figure [lindex [dict get $groups Combinational] 3]]"
puts $metrics "leakage_mw [figure $leakage]"
foreach name {delay_line focus} {
    set one [expr {$macro_count($name) ? [figure [expr {$macro_mw($name) / $macro_count($name)}]] : "none"}]
    puts $metrics "${name}_macros $macro_count($name)"
    puts $metrics "one_${name}_macro_mw $one"
}
puts $metrics "annotated_pins $pins"
puts $metrics "unannotated_share [format %.4f $unannotated_share]"
puts $metrics "workload_ns $run(run_ns)"

# The tile's total takes every partition at the partition's own estimate
# and adds sign-off's figure per focus macro for IR drop.
if {$partition_count} {
    set part_metrics [open $::env(PART_METRICS)]
    if {![regexp -line {^power_mw ([\d.]+)$} [read $part_metrics] -> partition_mw]} {
        error "power: no power_mw in $::env(PART_METRICS)"
    }
    close $part_metrics
    set limits [open signoff/$design.limits.toml]
    set focus_master [dict get $macro_groups focus]
    if {![regexp -line {^macro_mw = (.*)$} [read $limits] -> added]
        || ![regexp "$focus_master = (\[0-9.\]+)" $added -> focus_added_mw]} {
        error "power: signoff/$design.limits.toml adds no power to the focus macros"
    }
    close $limits
    set tile_mw [expr {$own_mw + $partition_count * $partition_mw + $macro_count(focus) * $focus_added_mw}]
    puts $metrics "partitions $partition_count"
    puts $metrics "partition_mw [figure $partition_mw]"
    puts $metrics "focus_added_mw [figure [expr {$macro_count(focus) * $focus_added_mw}]]"
    puts $metrics "tile_total_mw [figure $tile_mw]"
}
close $metrics

# readable report
set report [open $out.rpt w]
puts $report "Power of $design at TT, [file tail $::env(DATABASE)], parasitics estimated from the placement"
puts $report "Activity: $saif under $run(scope), run $run(plusargs), $run(run_ns) ns ($run(cycles) cycles) from time 0"
puts $report "Pins: $pins, of which $unannotated ([format %.2f [expr {100 * $unannotated_share}]]%) without activity of their own"
puts $report ""
puts $report [format "%-22s %10s %10s %10s %10s  %s" group internal switching leakage total "formed from"]
foreach {label name} {"delay-line macros" delay_line "focus macros" focus} {
    puts $report [format "%-22s %10.3f %10.3f %10.3f %10.3f  %s" $label {*}$macro_sums($name) \
        "$macro_count($name) instances of [dict get $macro_groups $name]"]
}
foreach {label group source} {
    clock Clock "report_power's Clock group: buffers and clock gates of the clock network"
    registers Sequential "report_power's Sequential group: flops and latches"
    logic Combinational "report_power's Combinational group"
    total Total "all instances"
} {
    puts $report [format "%-22s %10.3f %10.3f %10.3f %10.3f  %s" $label {*}[dict get $groups $group] $source]
}
if {$partition_count} {
    puts $report [format "%-22s %10s %10s %10s %10.3f  %s" "partition views" "" "" "" $partition_view_mw \
        "the top's nets driven by the $partition_count $partition_master outputs, left out of power_mw as in sign-off"]
    puts $report ""
    puts $report "Tile with $partition_count partitions at [figure $partition_mw] mW and\
        [figure $focus_added_mw] mW added per focus macro: [figure $tile_mw] mW"
}
puts $report ""
puts $report "Clock and register pins of the macros count to the macros, those of the registers to the registers."
puts $report "Leakage is counted inside every group and is [figure $leakage] mW in all."
puts $report ""
puts $report $annotation
close $report
report_power -digits 4 >> $out.rpt
report_power -highest_power_instances 30 -digits 4 >> $out.rpt
