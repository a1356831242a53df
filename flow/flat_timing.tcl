set design mbf_tile
source flow/settings/common.tcl
source flow/settings/$design.tcl
set_thread_count $thread_count
source $::env(PNR_HOOKS)
set mode $::env(MODE)
set out $::env(REPORT)
set part_dir $::env(PART_DIR)
set tile_dir $::env(TILE_DIR)

# Both levels as netlists, the partition no longer a block
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_verilog $part_dir/final.v
read_verilog $tile_dir/final.v
link_design -hier $design

# parasitics of the top and of each partition copy
set partitions {}
foreach inst [get_cells u_part*] {
    if {[regexp {^u_part\d+$} [get_full_name $inst]]} {
        lappend partitions [get_full_name $inst]
    }
}
set partitions [lsort $partitions]
foreach corner $corners {
    read_spef -corner $corner $tile_dir/$design.$corner.spef
    foreach partition $partitions {
        read_spef -corner $corner -path $partition $part_dir/mbf_part.$corner.spef
    }
}

set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# The partition's constraints on its own cells (the delay-line macros'
# derate and the write-buffer hold exception), from the file that the
# partition reads too, on each copy. The file's names count from
# part_scope. The rest of the partition's
# constraints is the tile's already (clock, uncertainty, derate, scan_en
# held through the tile's port) or stands for the tile around it (port
# delays, load and driver), which the flat run times as built.
foreach partition $partitions {
    set part_scope $partition/
    source constraints/mbf_part.cells.sdc
    if {![llength $write_columns] || ![llength $write_ports]} {
        error "the write-buffer hold exception finds no cells or pins in $partition"
    }
}
unset part_scope

set metrics [open $out.metrics w]
foreach corner $corners {
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $ends] ? [sta::format_time [[lindex $ends 0] slack] 1] : "none"}]
        puts $metrics "${check}_wns_$corner $slack"
    }
}
# the link paths, whose budgets count from the mean over all registers
foreach {name side ports} {dl_data from dl_data* ul_data to ul_data*} {
    foreach {corner path_side check} {SS max setup FF min hold} {
        set ends [find_timing_paths -path_delay $path_side -scenes $corner -$side [get_ports $ports] \
            -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $ends] ? [sta::format_time [[lindex $ends 0] slack] 1] : "none"}]
        puts $metrics "${name}_${check}_wns_$corner $slack"
    }
}
puts $metrics "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $metrics "hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"
report_checks -path_delay max -group_path_count 10 > $out.setup.rpt
report_checks -path_delay min -group_path_count 10 > $out.hold.rpt

# Paths launched or captured by a delay-line macro, whose arcs carry the
# macro derate. Four copies of eight macros are expected.
set regfiles [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]
if {[llength $regfiles] != 32} {
    error "[llength $regfiles] delay-line macros found, 32 expected"
}
foreach corner $corners {
    foreach {side check} {max setup min hold} {
        foreach {direction name} {from launch to capture} {
            set ends [find_timing_paths -path_delay $side -scenes $corner -$direction $regfiles \
                -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                error "no $check path at $corner with a delay-line macro as $name"
            }
            puts $metrics "regfile_${name}_${check}_wns_$corner [sta::format_time [[lindex $ends 0] slack] 1]"
        }
        report_checks -path_delay $side -scenes $corner -from $regfiles -group_path_count 3 \
            > $out.regfile.$check.$corner.rpt
    }
}

# Paths across the partition boundary, with the share of the period that
# the top takes on each side, from the mean clock arrival at the
# partition's registers. The partition's port budgets give the top that
# much time.
proc late_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set times {}
    foreach line [split $text "\n"] {
        if {[string match "(clk ^)*" $line]} {
            foreach {match late} [regexp -all -inline {:(-?[\d.]+)} $line] {
                lappend times $late
            }
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [tcl::mathfunc::max {*}$times]
}

proc mean_latency {partition scene} {
    set times {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        if {![string match $partition/* $name] || [string match */u_regfile/* $name]} continue
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set period [get_property [get_clocks clk] period]
set uncertainty 28
set budgets {
    fe_data  in  485
    prm_     in  460
    fe_phase in  460
    rst_n    in  460
    sum_     out 424
}
set table [open $out.boundary.rpt w]
puts $table [format "%-10s %-9s %-4s %9s %9s %9s %9s  %s" partition ports dir "top ps" budget "left ps" slack pin]
foreach partition $partitions {
    set mean [mean_latency $partition SS]
    puts $metrics "${partition}_latency_SS [format %.1f $mean]"
    foreach {prefix direction budget} $budgets {
        set worst ""
        foreach pin [get_pins $partition/$prefix*] {
            set late [late_arrival $pin SS]
            if {$late eq ""} continue
            set slack [get_property $pin slack_max]
            if {$direction eq "in"} {
                set share [expr {$late - $mean}]
            } else {
                set share [expr {$period + $mean - $uncertainty - ($late + $slack)}]
            }
            if {$worst eq "" || $share > [lindex $worst 0]} {
                set worst [list $share $slack [get_full_name $pin]]
            }
        }
        if {$worst eq ""} continue
        lassign $worst share slack pin
        puts $table [format "%-10s %-9s %-4s %9.1f %9d %9.1f %9.1f  %s" $partition ${prefix}* $direction \
            $share $budget [expr {$budget - $share}] $slack $pin]
    }
}
close $table

# the worst boundary paths themselves, at both corners
set boundary [get_pins -of_objects [get_cells $partitions] -filter "direction != inout"]
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -through $boundary -group_path_count 5 -fields {fanout} \
        > $out.boundary.setup.$corner.rpt
    report_checks -path_delay min -scenes $corner -through $boundary -group_path_count 5 -fields {fanout} \
        > $out.boundary.hold.$corner.rpt
}
close $metrics
