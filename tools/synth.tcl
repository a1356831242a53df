lassign $argv design file_list out_dir
source flow/settings/common.tcl
source flow/settings/$design.tcl
file mkdir $out_dir
set_thread_count $thread_count

# libraries
foreach lib [concat $libs(SS) $macro_libs $synth_extra_libs] {
    read_liberty $lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# registers stay as written, with the source polarity, so that the scan
# swap and the equivalence check can pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set files {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list_file
set rtl_options [list -top $design]
foreach box $synth_blackboxes {
    lappend rtl_options -blackbox $box
}
if {[llength $synth_keep_modules]} {
    set_keep_hierarchy -in_place {*}$synth_keep_modules
}
read_rtl {*}$rtl_options {*}$files

# constraints of the main mode
read_sdc -read_dir /opt/signoff constraints/$design.func.sdc

# A level's settings may name what synthesis weighs most beside the clock
# (synth_goal: balanced, area, speed).
set goal [expr {[info exists synth_goal] ? $synth_goal : "balanced"}]
synthesize -effort $synth_effort -goal $goal -stages $out_dir/stages

# results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
write_netlist -flat -paths $out_dir/$design.v
write_register_record -flat $out_dir/registers.txt

# cells by threshold voltage
set usage [open $out_dir/cell_usage.rpt]
array set by_vt {R 0 L 0 SL 0}
set total 0
foreach line [split [read $usage] "\n"] {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)\s*$} $line -> count vt]} {
        incr by_vt($vt) $count
        incr total $count
    }
}
close $usage
set counts [open $out_dir/vt_counts.txt w]
foreach vt {R L SL} {
    puts $counts "cells_$vt $by_vt($vt)"
}
puts $counts "slvt_share [format %.4f [expr {double($by_vt(SL)) / max(1, $total)}]]"
close $counts
