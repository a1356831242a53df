source flow/open.tcl
if {[info exists ::env(SPEF)]} {
    foreach corner $corners {
        read_spef -corner $corner [string map [list @CORNER@ $corner] $::env(SPEF)]
    }
} else {
    estimate_parasitics -placement
}
set out [open $::env(REPORT) w]

# Latency of a rising clock edge at a pin, midway between its early and
# late arrival, in ps; 0 before the tree.
proc latency {pin} {
    with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# mean arrival over the register clock pins, memories, blocks and clock
# gates aside
set times {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} continue
    set time [latency $pin]
    if {$time ne ""} {
        lappend times $time
        set clock_pin([get_full_name $cell]) $pin
    }
}
set mean [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
puts $out "mean register clock arrival at SS: [format %.1f $mean] ps"
puts $out [format "%-34s %9s %6s  %s" class "slack ps" depth "worst path"]

# path classes of the plan's table, each by its start and end registers
# (or ports), at SS in the mode at hand
proc class_slack {name from to} {
    set paths [find_timing_paths -path_delay max -scenes SS -from $from -to $to -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts $::out [format "%-34s %9s" $name "no path"]
        return
    }
    set path_end [lindex $paths 0]
    set pins [[$path_end path] pins]
    set depth [expr {max(0, [llength $pins] / 2 - 1)}]
    # the launching register or input port: the last clock pin before the
    # first register output, past the clock network and its gates
    set start ""
    foreach pin [lreverse $pins] {
        set pin_name [get_full_name $pin]
        if {[get_property $pin is_port] && $pin_name ne "clk"} {
            set start $pin_name
            break
        }
        if {[string match */CLK $pin_name]} {
            set start $pin_name
        } elseif {[regexp {/QN?$} $pin_name]} {
            break
        }
    }
    set end [get_full_name [$path_end pin]]
    puts $::out [format "%-34s %9.1f %6d  %s -> %s" $name [sta::time_sta_ui [$path_end slack]] $depth $start $end]
}
proc cells {pattern} {
    return [get_cells -quiet $pattern]
}

if {$design eq "mbf_part"} {
    set values [cells {*u_accumulator.value*}]
    class_slack "prefetch slice to value" [cells {*u_prefetch.*_q*}] $values
    class_slack "control_active to value" [cells {g_slice*.u_slice.control_active*}] $values
    class_slack "value to tree stage 1" $values [cells {*u_tree.quads_q*}]
    class_slack "tree stage 1 to stage 2" [cells {*u_tree.quads_q*}] [cells {*u_tree.sum*}]
    class_slack "sums to sum_*" [all_registers] [get_ports sum_*]
    class_slack "prm_* inputs" [get_ports prm_*] [all_registers]
    class_slack "fe_data inputs" [get_ports fe_data*] [all_registers]
} else {
    class_slack "CIC stages" [all_registers] [cells {u_cic*}]
    class_slack "dl_data to its register" [get_ports dl_data*] [all_registers]
    class_slack "ul_data from its register" [all_registers] [get_ports ul_data*]

    # the top's share of the parameter bus into each partition: the latest
    # arrival at a prm_* pin over the mean register arrival
    foreach block [get_cells -quiet u_part*] {
        set worst ""
        foreach pin [get_pins -quiet [get_full_name $block]/prm_*] {
            with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
            if {[regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late] && ($worst eq "" || $late > $worst)} {
                set worst $late
            }
        }
        if {$worst ne ""} {
            puts $out [format "%-34s %9.1f        of 460 ps" "top's prm_* share, [get_full_name $block]" \
                [expr {$worst - $mean}]]
        }
    }

    # each link register's clock arrival against the mean
    foreach port_group {dl_data ul_data} {
        set ends [expr {$port_group eq "dl_data" ? [port_endpoints [get_ports dl_data*]]
                                                : [port_startpoints [get_ports ul_data*]]}]
        set cells {}
        foreach pin $ends {
            if {![get_property $pin is_port]} {
                lappend cells [get_full_name [get_cells -of_objects $pin]]
            }
        }
        set offsets {}
        foreach cell [lsort -unique $cells] {
            if {[info exists clock_pin($cell)]} {
                lappend offsets [expr {[latency $clock_pin($cell)] - $mean}]
            }
        }
        if {[llength $offsets]} {
            puts $out [format "%-34s %9.1f to %.1f ps over %d registers" "$port_group register offset" \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
        }
    }
}
close $out
