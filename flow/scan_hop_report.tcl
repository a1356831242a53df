source flow/open.tcl
set block [ord::get_db_block]
if {[info exists ::env(SPEF)]} {
    foreach corner $corners {
        read_spef -corner $corner [string map [list @CORNER@ $corner] $::env(SPEF)]
    }
} else {
    estimate_parasitics -placement
}
if {[lsort $corners] ne {FF SS}} {
    error "scan hops: needs the corners SS and FF, has $corners"
}

# Repair strings inverter pairs as well as buffers on a scan net, so the
# trace passes through both.
proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The cell that launches into a pin, through any repeaters on the way, and
# those repeaters, nearest the pin first. An empty cell stands for a port.
proc launch_of {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater $driver]} {
            return [list $driver $buffers]
        }
        lappend buffers [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
    error "scan hops: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven"
}

# clock arrival at a register, midway between early and late, in ps
proc clock_arrival {inst scene} {
    set pin [$inst getName]/CLK
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "scan hops: no clock arrival at $pin at $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

proc hold_slack {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    set ends [find_timing_paths -path_delay min -scenes FF -to $pin -group_path_count 1]
    if {![llength $ends]} {
        error "scan hops: no hold check at [[$iterm getInst] getName]/SI at FF"
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# hold buffers by the pins that they feed, through further repeaters
set hold_total 0
set hold_on_scan 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || ![is_repeater $inst]} continue
    incr hold_total
    set pending [list [[$inst findITerm Y] getNet]]
    set feeds_scan 0
    while {[llength $pending] && !$feeds_scan} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_repeater $load]} {
                lappend pending [[$load findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                set feeds_scan 1
            }
        }
    }
    incr hold_on_scan $feeds_scan
}

# every scan input, and the hops whose launch sits on another leaf
set out [open $::env(REPORT).rpt w]
puts $out [format "%-58s %-58s %7s %7s %7s %7s %7s  %s" launch capture \
    "SS lch" "SS cap" "FF lch" "FF cap" "FF hold" buffers]
set scan_inputs 0
set hops 0
set buffered_hops 0
set hop_buffers 0
set worst_hop ""
set worst_inside ""
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL"} continue
    incr scan_inputs
    lassign [launch_of $scan_input] launch buffers
    set slack [hold_slack $scan_input]
    set hold_buffers [lsearch -all -inline $buffers hold*]
    if {$launch eq "" || [[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        if {$worst_inside eq "" || $slack < $worst_inside} {
            set worst_inside $slack
        }
        continue
    }
    incr hops
    if {[llength $hold_buffers]} {
        incr buffered_hops
        incr hop_buffers [llength $hold_buffers]
    }
    if {$worst_hop eq "" || $slack < $worst_hop} {
        set worst_hop $slack
    }
    set times {}
    foreach scene {SS FF} {
        lappend times [clock_arrival $launch $scene] [clock_arrival $inst $scene]
    }
    puts $out [format "%-58s %-58s %7.1f %7.1f %7.1f %7.1f %7.1f  %s" [$launch getName] [$inst getName] \
        {*}$times $slack [expr {[llength $buffers] ? [join $buffers ,] : "-"}]]
}
close $out

set worst [expr {$worst_hop eq "" ? $worst_inside : min($worst_hop, $worst_inside)}]
set metrics [open $::env(REPORT).metrics w]
foreach {key value} [list \
    scan_inputs $scan_inputs \
    hops $hops \
    hops_with_hold_buffers $buffered_hops \
    hold_buffers_on_hops $hop_buffers \
    hold_buffers_on_scan_inputs $hold_on_scan \
    hold_buffers $hold_total \
    hold_wns_FF_hops [expr {$worst_hop eq "" ? "none" : [format %.1f $worst_hop]}] \
    hold_wns_FF_inside_leaves [format %.1f $worst_inside] \
    hold_wns_FF_scan [format %.1f $worst]] {
    puts $metrics "$key $value"
    puts "scan hops: $key $value"
}
close $metrics
