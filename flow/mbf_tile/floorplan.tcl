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
set core_width [ord::dbu_to_microns [$core dx]]

proc find_by_master {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $pattern $name -> index]} {
            error "no index in $name"
        }
        dict set found $index $inst
    }
    return $found
}

# Partitions in a row along the north edge, west to east, with plain
# channels between them.
set partitions [find_by_master $block $partition_master $partition_index]
if {[dict size $partitions] != $partition_count} {
    error "found [dict size $partitions] partitions, expected $partition_count"
}
set partition_width [ord::dbu_to_microns [[[dict get $partitions 0] getMaster] getWidth]]
set partition_height [ord::dbu_to_microns [[[dict get $partitions 0] getMaster] getHeight]]
set row_width [expr {$partition_count * $partition_width + ($partition_count - 1) * $partition_channel}]
set first_x [expr {round(($core_left + ($core_width - $row_width) / 2) / $partition_grid) * $partition_grid}]
set partition_y [expr {$core_top - $pin_buffer_strip - $partition_height}]
dict for {index inst} $partitions {
    set x [expr {$first_x + $index * ($partition_width + $partition_channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
    $inst setPlacementStatus FIRM
}
set band_top [ord::dbu_to_microns [[[dict get $partitions 0] getBBox] yMin]]

# The channels between partitions take no cells.
for {set index 1} {$index < $partition_count} {incr index} {
    set left [[[dict get $partitions [expr {$index - 1}]] getBBox] xMax]
    set right [[[dict get $partitions $index] getBBox] xMin]
    odb::dbBlockage_create $block $left [ord::microns_to_dbu $band_top] $right [$core yMax]
}

# Focus-table macros at the top of the band, centred under the partition
# boundaries, so that each partition's field comes from the nearest macro.
set focus [find_by_master $block $focus_master $focus_index]
dict for {index inst} $focus {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set boundary [expr {$first_x + ($index + 1) * $partition_width + ($index + 0.5) * $partition_channel}]
    set y [expr {$band_top - $macro_keepout - $height}]
    place_macro -macro_name [$inst getName] -location [list [expr {$boundary - $width / 2}] $y] \
        -orientation [lindex $focus_orientations $index]
    $inst setPlacementStatus FIRM
}

# regions in the band
proc make_region {block name box prefixes} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string match $prefix.* $inst_name] && ![[$inst getMaster] isBlock]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "region $name: $members cells"
}
dict for {index inst} $partitions {
    set box [$inst getBBox]
    make_region $block column$index \
        [list [ord::dbu_to_microns [$box xMin]] [expr {$band_top - $macro_keepout - $column_height}] \
              [ord::dbu_to_microns [$box xMax]] [expr {$band_top - $macro_keepout}]] \
        [lmap group $column_groups { string cat $group $index }]
}
make_region $block link \
    [list [expr {$die_width / 2 - $link_region_width / 2}] $core_bottom \
          [expr {$die_width / 2 + $link_region_width / 2}] [expr {$core_bottom + $link_region_height}]] \
    $link_groups

# Keep-out around each macro and partition: rows are cut there, and a
# blockage holds the placer off it before the cells are legalized.
set keepout [ord::microns_to_dbu $macro_keepout]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
}
# Rows stop half a channel from each partition, so no row is left in the
# channels.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [expr {max($macro_keepout, $partition_channel / 2)}] -halo_width_y $macro_keepout

# Each front-end pin stands straight above the partition pin that it feeds.
set pin_width 0.024
set pin_depth 0.3
dict for {index inst} $partitions {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^fe_data\[(\d+)\]$} $pin -> bit]} continue
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name "fe_data\[[expr {64 * $index + $bit}]\]" -layer $pin_layer \
            -location [list $x [expr {$die_height - $pin_depth / 2}]] -pin_size [list $pin_width $pin_depth]
    }
}

# The scan pins of partition p (chains 4p to 4p + 3) go on the south edge
# under it, to keep the partitions' chains off long top wires.
dict for {index inst} $partitions {
    set box [$inst getBBox]
    set names {}
    for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set_io_pin_constraint -pin_names $names \
        -region bottom:[ord::dbu_to_microns [$box xMin]]-[ord::dbu_to_microns [$box xMax]]
}

# Link, clock, reset and the top's own scan pins at the centre of the south
# edge, and the sample phase on the north edge.
set centre [expr {$die_width / 2}]
set south {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match fe_* $name] || [$term getSigType] in {POWER GROUND}} continue
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain < 4 * $partition_count} continue
    lappend south $name
}
set_io_pin_constraint -pin_names $south \
    -region bottom:[expr {$centre - $link_pin_span / 2}]-[expr {$centre + $link_pin_span / 2}]
set_io_pin_constraint -pin_names {fe_phase} -region top:*
place_pins -hor_layers $side_pin_layer -ver_layers $pin_layer

# Each front-end pin drives a buffer of its own in the strip between the
# partition and the north edge. The eight pins of a group stand 96 nm
# apart, so their buffers are stacked in the strip's rows straight above
# them, and a buffer moves sideways only when every row there is taken.
# Repair leaves these buffers and their nets alone, since a repair buffer
# would land in the band, 80 um away.
set pin_buffer [[ord::get_db] findMaster $fe_pin_buffer]
set strip_bottom [expr {[[[dict get $partitions 0] getBBox] yMax] + $keepout}]
set strip_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $strip_bottom && [$box yMax] <= [$core yMax]} {
        lappend strip_rows [list [$box yMin] $row]
    }
}
set strip_rows [lmap entry [lsort -integer -decreasing -index 0 $strip_rows] { lindex $entry 1 }]
if {[llength $strip_rows] == 0} {
    error "no rows in the pin-buffer strip"
}
set site_width [[[lindex $strip_rows 0] getSite] getWidth]
set occupied [dict create]
foreach row $strip_rows {
    set row_box [$row getBBox]
    set spans {}
    foreach other [$block getInsts] {
        set box [$other getBBox]
        if {[$other isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    dict set occupied $row $spans
}

proc row_is_free {spans row_box x width} {
    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        return 0
    }
    foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

dict for {index inst} $partitions {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^fe_data\[(\d+)\]$} $pin -> bit]} continue
        set bit [expr {64 * $index + $bit}]
        set outer [$iterm getNet]
        set inner [odb::dbNet_create $block "fe_buffered\[$bit\]"]
        set buffer [odb::dbInst_create $block $pin_buffer "fe_buffer_$bit"]
        $iterm disconnect
        $iterm connect $inner
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner

        # nearest free site to the pin, top row first, then sideways
        set box [$iterm getBBox]
        set width [$pin_buffer getWidth]
        set origin [[[lindex $strip_rows 0] getBBox] xMin]
        set centre [expr {$origin + (([$box xMin] + [$box xMax]) / 2 - $width / 2 - $origin) / $site_width * $site_width}]
        set placed 0
        for {set step 0} {$step < 200 && !$placed} {incr step} {
            foreach x [lsort -unique [list [expr {$centre + $step * $site_width}] [expr {$centre - $step * $site_width}]]] {
                foreach row $strip_rows {
                    if {[row_is_free [dict get $occupied $row] [$row getBBox] $x $width]} {
                        dict lappend occupied $row [list $x [expr {$x + $width}]]
                        $buffer setOrient [$row getOrient]
                        $buffer setLocation $x [[$row getBBox] yMin]
                        set placed 1
                        break
                    }
                }
                if {$placed} break
            }
        }
        if {!$placed} {
            error "no site in the strip for fe_buffer_$bit"
        }
        $buffer setPlacementStatus FIRM
        $buffer setDoNotTouch 1
        $outer setDoNotTouch 1
        $inner setDoNotTouch 1
    }
}

source flow/scan_swap.tcl

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
