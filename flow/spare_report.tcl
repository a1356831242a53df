# Count, area and leakage of the spare cells, beside the level's own cells,
# at the typical corner that sign-off's power figure uses.
source flow/open.tcl
set block [ord::get_db_block]

set spares {}
set spare_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
        lappend spares [$inst getName]
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {![llength $spares]} {
    error "spares: none found"
}

# leakage of each spare from the power report, in watts
with_output_to_variable text {report_power -digits 9 -instances [get_cells $spares]}
set leakage 0.0
set rows 0
foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 5 || ![string is double -strict [lindex $words 0]]} continue
    set leakage [expr {$leakage + [lindex $words 2]}]
    incr rows
}
if {$rows != [llength $spares]} {
    error "spares: $rows power rows for [llength $spares] spare cells"
}

set report [open $::env(REPORT) w]
puts $report "spare_cells [llength $spares]"
puts $report "spare_area_um2 [format %.2f $spare_area]"
puts $report "spare_leakage_uw [format %.3f [expr {1e6 * $leakage}]]"
puts $report "other_cells $cells"
puts $report "other_cell_area_um2 [format %.1f $cell_area]"
close $report
