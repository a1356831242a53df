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
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
    lappend hidden -display_option [list Layers/$layer false]
}
foreach control {Misc/Instances/Names Misc/Instances/Pins {Instances/Physical/Fill cell}} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution $picture_resolution {*}$hidden $::env(IMAGE)
