source flow/open.tcl
set block [ord::get_db_block]

# outline
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set slice_width [expr {[ord::dbu_to_microns [$core dx]] / $slice_count}]

# Delay-line macros: two per slice along the north edge. Macro m = 2s + h
# sits in slice s, h = 0 to the west (MY) and h = 1 to the east (R0), so
# both pin edges face the logic in the middle of the slice.
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $delay_line_master} continue
    set name [string map {\\ {}} [$inst getName]]
    set side [lsearch -exact [lmap word $delay_line_sides { string match *$word* $name }] 1]
    if {![regexp $delay_line_slice $name -> slice] || $side < 0} {
        error "no slice or side in $name"
    }
    set height [ord::dbu_to_microns [$master getHeight]]
    set width [ord::dbu_to_microns [$master getWidth]]
    set y [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $row_height) * $row_height}]
    if {$side == 0} {
        set x [expr {$core_left + $slice * $slice_width}]
        set orient MY
    } else {
        set x [expr {$core_left + ($slice + 1) * $slice_width - $width}]
        set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 2 * $slice_count} {
    error "found $placed delay-line macros, expected [expr {2 * $slice_count}]"
}

# Keep-out around each macro: rows are cut there, and a blockage holds the
# placer off it before the cells are legalized.
set keepout [ord::microns_to_dbu $macro_keepout]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Front-end pins go on the north edge above their slice, between the two
# macros, so that each bit runs straight down into its slice.
# Element e belongs to slice 2 * (row / 4) + (column / 4).
for {set slice 0} {$slice < $slice_count} {incr slice} {
    set names($slice) {}
}
for {set element 0} {$element < 64} {incr element} {
    set row [expr {$element / 8}]
    set column [expr {$element % 8}]
    lappend names([expr {2 * ($row / 4) + ($column / 4)}]) "fe_data\[$element\]"
}
for {set slice 0} {$slice < $slice_count} {incr slice} {
    set left [expr {$core_left + $slice * $slice_width + $fe_pin_inset}]
    set right [expr {$core_left + ($slice + 1) * $slice_width - $fe_pin_inset}]
    set_io_pin_constraint -pin_names $names($slice) -region top:$left-$right
}

# every other pin on the south edge
set south {}
foreach term [$block getBTerms] {
    if {![string match fe_data* [$term getName]] && [$term getSigType] ne "POWER" && [$term getSigType] ne "GROUND"} {
        lappend south [$term getName]
    }
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $side_pin_layer -ver_layers $pin_layer

source flow/scan_swap.tcl

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
