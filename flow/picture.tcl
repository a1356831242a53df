set design $::env(DESIGN)
source flow/settings/common.tcl
source flow/settings/$design.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# cells and macros only, without the grid, the rails, the fill, the taps and
# the cell pins, to keep the picture small
set hidden {}
foreach control {Misc/Instances/Names Misc/Instances/Pins {Instances/Physical/Fill cell}} {
    lappend hidden -display_option [list $control false]
}

# With HIGHLIGHT, the wires of the nets whose names match it are drawn over
# the cells, and no others. The wiring of the rest is taken out of the
# session only.
if {[info exists ::env(HIGHLIGHT)]} {
    foreach net [[ord::get_db_block] getNets] {
        if {![string match $::env(HIGHLIGHT) [$net getName]] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach control {Nets/Power Nets/Ground} {
        lappend hidden -display_option [list $control false]
    }
} else {
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
        lappend hidden -display_option [list Layers/$layer false]
    }
}
save_image -resolution $picture_resolution {*}$hidden $::env(IMAGE)
