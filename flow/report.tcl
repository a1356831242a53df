source flow/open.tcl
set block [ord::get_db_block]
set out $::env(REPORT)
set metrics [open $out.metrics w]
if {[info exists ::env(SPEF)]} {
    foreach corner $corners {
        read_spef -corner $corner [string map [list @CORNER@ $corner] $::env(SPEF)]
    }
} else {
    estimate_parasitics -placement
}

# slack over both corners, then by corner
puts $metrics "setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $metrics "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $metrics "hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $metrics "hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"
foreach corner $corners {
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $ends] ? [sta::format_time [[lindex $ends 0] slack] 1] : "none"}]
        puts $metrics "${check}_wns_$corner $slack"
    }
}
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} > $out.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout capacitance slew} > $out.hold.rpt
check_setup -verbose > $out.check_setup.rpt

# worst endpoints with their logic depth
set failing [open $out.endpoints.rpt w]
puts $failing [format "%-9s %-6s %-16s %s" slack depth unit endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set pins [[$path_end path] pins]
    set depth [expr {max(0, [llength $pins] / 2 - 1)}]
    set endpoint [get_full_name [$path_end pin]]
    set unit top
    foreach part [lrange [split [string map {\\ {}} $endpoint] ./] 0 end-1] {
        if {[string match u_* $part]} {
            set unit $part
        }
    }
    puts $failing [format "%-9s %-6d %-16s %s" [sta::format_time [$path_end slack] 1] $depth $unit $endpoint]
}
close $failing

# area and cells by threshold
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
array set by_vt {R 0 L 0 SL 0}
set cells 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
    }
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
        incr by_vt($vt)
    }
}
puts $metrics "core_area [format %.1f $core_area]"
puts $metrics "cell_area [format %.1f $cell_area]"
puts $metrics "macro_area [format %.1f $macro_area]"
puts $metrics "utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
puts $metrics "cells $cells"
puts $metrics "cells_without_taps [expr {$cells - $taps}]"
foreach vt {R L SL} {
    puts $metrics "cells_$vt $by_vt($vt)"
}
puts $metrics "slvt_share [format %.4f [expr {double($by_vt(SL)) / max(1, $cells)}]]"
close $metrics

# constraints as applied to this database
if {[info exists ::env(SDC_OUT)]} {
    write_sdc -map_hpins $::env(SDC_OUT)
}
