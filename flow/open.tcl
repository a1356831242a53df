set design $::env(DESIGN)
source flow/settings/common.tcl
source flow/settings/$design.tcl
set_thread_count $thread_count

# technology and cells
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}

# Setup is judged with the SS libraries and hold with the FF ones, in one
# scene, so that every step sees both checks. A timing view is written
# with one corner alone.
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
    foreach lib [concat $libs($corner) $block_libs($corner)] {
        read_liberty $lib
    }
} else {
    foreach lib [concat $libs(SS) $block_libs(SS)] {
        read_liberty -max $lib
    }
    foreach lib [concat $libs(FF) $block_libs(FF)] {
        read_liberty -min $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

if {[info exists ::env(DATABASE)]} {
    read_db $::env(DATABASE)
} else {
    read_verilog $::env(NETLIST)
    link_design $design
}

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc constraints/$design.$mode.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
