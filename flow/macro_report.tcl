source flow/open.tcl
if {$corners ne {SS FF}} {
    error "the macro report needs both corners, SS and FF"
}
if {!$::clock_tree_built} {
    error "the macro report needs the clock tree (CLOCK_TREE), since ideal clocks have no arrival"
}
if {[info exists ::env(SPEF)]} {
    foreach corner $corners {
        read_spef -corner $corner [string map [list @CORNER@ $corner] $::env(SPEF)]
    }
} else {
    estimate_parasitics -placement
}

# Latency of a rising clock edge at a pin, midway between its early and
# late arrival, in ps.
proc latency {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin] at $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

proc worst_slack {pins delay scene} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -to $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no $delay path at $scene to [get_full_name [lindex $pins 0]] and the pins beside it"
    }
    set slacks [lmap path $paths {sta::time_sta_ui [$path slack]}]
    set worst [tcl::mathfunc::min {*}$slacks]
    if {abs($worst) > 1e6} {
        error "no constrained $delay path at $scene to [get_full_name [lindex $pins 0]]"
    }
    return $worst
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc spread {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Both files are written at the end, so that a run that stops leaves
# none behind.
set metric_lines {}
proc metric {name value} {
    lappend ::metric_lines "$name [format %.1f $value]"
}
set table_lines {}
proc row {text} {
    lappend ::table_lines $text
}

# register clock pins, without memories, blocks and clock gates
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
    dict set registers [get_full_name $cell] $pin
}
if {![dict size $registers]} {
    error "no register clock pins"
}
foreach corner $corners {
    dict for {name pin} $registers {
        dict set arrival $corner $name [latency $pin $corner]
    }
}

# focus macros and their clock gates
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $focus_master} continue
    set name [$inst getName]
    if {![regexp $focus_index $name -> index]} {
        error "focus macro $name does not match $focus_index"
    }
    if {![regexp {^(.*)\.u_macro$} $name -> wrapper]} {
        error "focus macro $name is not the u_macro of its wrapper"
    }
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" $wrapper.u_gate.*]
    if {[llength $gates] != 1} {
        error "[llength $gates] clock gates in $wrapper.u_gate"
    }
    dict set macros $index [list $name [get_full_name $gates]]
}
if {![dict size $macros]} {
    error "no instance of $focus_master"
}
set pin_groups {addr addr_in* ce ce_in we we_in wd wd_in*}
set gate_enable ENA

# clock pin, launching registers and slack of each focus macro
row [format "%-30s %-6s %9s %9s %9s %9s %9s %9s %9s" "focus macro" corner "clock pin" launch \
    addr ce we wd lead]
set slack_rows {}
foreach index [lsort -integer [dict keys $macros]] {
    lassign [dict get $macros $index] name gate
    set clock_pin [get_pins $name/clk]
    set launch_all {}
    set slacks {}
    foreach {group pattern} $pin_groups {
        set pins [get_pins $name/$pattern]
        if {![llength $pins]} {
            error "no $pattern pins on $name"
        }
        set launch {}
        foreach start [get_fanin -to $pins -startpoints_only] {
            if {[get_property $start is_port]} continue
            set cell [get_full_name [get_cells -of_objects $start]]
            if {[dict exists $registers $cell]} {
                lappend launch $cell
            }
        }
        if {![llength $launch]} {
            error "no register launches into $name/$pattern"
        }
        dict set launchers $group [lsort -unique $launch]
        lappend launch_all {*}$launch
        lappend slacks [worst_slack $pins max SS] [worst_slack $pins min FF]
    }
    set enable [get_pins $gate/$gate_enable]
    lappend slacks [worst_slack $enable max SS] [worst_slack $enable min FF]
    dict set slack_rows $index [list $name $slacks]
    set launch_all [lsort -unique $launch_all]
    lappend metric_lines "focus${index}_launch_registers [llength $launch_all]"

    foreach corner $corners {
        set pin_arrival [latency $clock_pin $corner]
        set group_means {}
        foreach {group pattern} $pin_groups {
            set group_mean [mean [lmap cell [dict get $launchers $group] {dict get $arrival $corner $cell}]]
            lappend group_means $group_mean
            metric ${corner}_focus${index}_${group}_launch_mean $group_mean
        }
        set launch_mean [mean [lmap cell $launch_all {dict get $arrival $corner $cell}]]
        set lead [expr {$launch_mean - $pin_arrival}]
        dict lappend leads $corner $lead
        row [format "%-30s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name $corner $pin_arrival \
            $launch_mean {*}$group_means $lead]
        metric ${corner}_focus${index}_clock_arrival $pin_arrival
        metric ${corner}_focus${index}_launch_mean $launch_mean
        metric ${corner}_focus${index}_lead $lead
    }
}
foreach corner $corners {
    set lead_spread [spread [dict get $leads $corner]]
    row [format "%-30s %-6s %59s %9.1f" "lead spread" $corner "" $lead_spread]
    metric ${corner}_focus_lead_spread $lead_spread
}
row ""

row [format "%-30s %-6s %9s %9s %9s %9s %9s" "worst slack" check addr ce we wd "gate enable"]
dict for {index slack_row} $slack_rows {
    lassign $slack_row name slacks
    set setup [lmap {late early} $slacks {set late}]
    set hold [lmap {late early} $slacks {set early}]
    row [format "%-30s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f" $name "SS max" {*}$setup]
    row [format "%-30s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f" $name "FF min" {*}$hold]
    foreach group {addr ce we wd gate_enable} late $setup early $hold {
        metric SS_focus${index}_${group}_setup_slack $late
        metric FF_focus${index}_${group}_hold_slack $early
    }
}
row ""

# partition clock pins
set partition_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    if {![regexp $partition_index [$inst getName] -> index]} {
        error "partition [$inst getName] does not match $partition_index"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            dict set partition_pins $index [sta::db_to_sta_pin $iterm]
            dict set partition_names $index [$inst getName]
        }
    }
}
if {[dict size $partition_pins] != $partition_count} {
    error "[dict size $partition_pins] partition clock pins, not $partition_count"
}
set indices [lsort -integer [dict keys $partition_pins]]
row [format "%-30s %-6s[string repeat { %9s} [llength $indices]] %9s" "partition clock pins" corner \
    {*}[lmap index $indices {dict get $partition_names $index}] spread]
foreach corner $corners {
    set times {}
    foreach index $indices {
        set time [latency [dict get $partition_pins $index] $corner]
        lappend times $time
        metric ${corner}_partition${index}_clock_arrival $time
    }
    row [format "%-30s %-6s[string repeat { %9.1f} [llength $times]] %9.1f" "" $corner {*}$times \
        [spread $times]]
    metric ${corner}_partition_clock_spread [spread $times]
}
row ""

# link register groups
set link {}
foreach {group side ports} {dl in dl_data* ul out ul_data*} {
    set pins [expr {$side eq "in" ? [port_endpoints [get_ports $ports]] : [port_startpoints [get_ports $ports]]}]
    set cells {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $registers $cell]} {
            lappend cells $cell
        }
    }
    if {![llength $cells]} {
        error "no registers at the $ports ports"
    }
    dict set link $group [lsort -unique $cells]
}
set link_registers [lsort -unique [concat {*}[dict values $link]]]

row [format "%-30s %-6s %9s %9s %9s %9s %9s %9s" "registers" corner count min mean max skew offset]
foreach corner $corners {
    set all [dict values [dict get $arrival $corner]]
    set all_mean [mean $all]
    set inner {}
    dict for {cell time} [dict get $arrival $corner] {
        if {$cell ni $link_registers} {
            lappend inner $time
        }
    }
    set rows [list all $all]
    dict for {group cells} $link {
        lappend rows "$group link" [lmap cell $cells {dict get $arrival $corner $cell}]
    }
    lappend rows "without link" $inner
    foreach {label times} $rows {
        set group_mean [mean $times]
        row [format "%-30s %-6s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $label $corner [llength $times] \
            [tcl::mathfunc::min {*}$times] $group_mean [tcl::mathfunc::max {*}$times] [spread $times] \
            [expr {$group_mean - $all_mean}]]
    }
    metric ${corner}_registers_mean $all_mean
    metric ${corner}_registers_skew [spread $all]
    metric ${corner}_registers_skew_without_link [spread $inner]
    dict for {group cells} $link {
        set group_mean [mean [lmap cell $cells {dict get $arrival $corner $cell}]]
        metric ${corner}_${group}_registers_mean $group_mean
        metric ${corner}_${group}_registers_offset [expr {$group_mean - $all_mean}]
    }
}
dict for {group cells} $link {
    lappend metric_lines "${group}_registers [llength $cells]"
}

set table [open $::env(REPORT).rpt w]
puts $table [join $table_lines \n]
close $table
set metrics [open $::env(REPORT).metrics w]
puts $metrics [join $metric_lines \n]
close $metrics
