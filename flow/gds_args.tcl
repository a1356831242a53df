set design [lindex $argv 0]
source flow/settings/common.tcl
source flow/settings/$design.tcl

# The memories have no layout in the kit and stay empty cells.
set arguments [list --design $design --tech $layer_tech --allow-empty [join $macro_masters |]]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
    lappend arguments --lef $lef
}
foreach gds $cell_gds {
    lappend arguments --cells $gds
}
foreach gds $block_gds {
    lappend arguments --block $gds
}
puts [join $arguments]
