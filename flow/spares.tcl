set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# usable standard-cell area on a raster: row sites not under a macro, its
# halo or a placement blockage
set step [expr {int($spare_raster * $dbu)}]
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {int($macro_keepout * $dbu)}]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set points {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        if {[in_boxes $x $y $rows] && ![in_boxes $x $y $blocked]} {
            lappend points [list $x $y]
        }
    }
}
if {![llength $points]} {
    error "spares: no standard-cell area found"
}

# group places, each snapped to the nearest usable raster point
set targets {}
proc nearest_point {x y} {
    set best ""
    foreach point $::points {
        lassign $point px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

proc add_target {name x y} {
    lassign [nearest_point $x $y] px py
    lappend ::targets [list $name $px $py]
}

# one group beside each port bank, a bank's pins split into equal runs
# along its edge, the group placed inside the core from the run's middle
proc in_bank {name patterns} {
    set taken 0
    foreach pattern $patterns {
        if {[string index $pattern 0] eq "!"} {
            if {[string match [string range $pattern 1 end] $name]} {
                return 0
            }
        } elseif {[string match $pattern $name]} {
            set taken 1
        }
    }
    return $taken
}

foreach {bank patterns count} $spare_banks {
    set pins {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND} || ![in_bank [$term getName] $patterns]} continue
        lassign [$term getFirstPinLocation] found x y
        if {$found} {
            lappend pins [list $x $y]
        }
    }
    if {![llength $pins]} {
        error "spares: no port of bank $bank"
    }
    set pins [lsort -integer -index 0 $pins]
    for {set run 0} {$run < $count} {incr run} {
        set members [lrange $pins [expr {$run * [llength $pins] / $count}] \
            [expr {($run + 1) * [llength $pins] / $count - 1}]]
        set sum_x 0
        set sum_y 0
        foreach pin $members {
            incr sum_x [lindex $pin 0]
            incr sum_y [lindex $pin 1]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set inset [expr {int($spare_bank_inset * $dbu)}]
        set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
        set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
        add_target [expr {$count > 1 ? "$bank$run" : $bank}] $x $y
    }
}

# The grid holds the larger of two counts: a share of the level's planned
# instances, and what a regular grid needs so that no point of the area
# under it is farther than the reach from a group.
set xs [lmap point $points {lindex $point 0}]
set ys [lmap point $points {lindex $point 1}]
set x0 [tcl::mathfunc::min {*}$xs]
set x1 [tcl::mathfunc::max {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set y1 [tcl::mathfunc::max {*}$ys]
if {[info exists spare_grid_below]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $spare_grid_below} {
            set y1 [expr {min($y1, [[$inst getBBox] yMin] - int($macro_keepout * $dbu))}]
        }
    }
}
set width [expr {double($x1 - $x0) / $dbu}]
set height [expr {double($y1 - $y0) / $dbu}]
set group_size [expr {[llength $spare_group] / 2}]
set by_share [expr {int(ceil($spare_share * $spare_planned_instances / $group_size))}]
# The legalizer moves a group's centre by a fraction of a um, so the
# grid and the fill below aim that margin inside the reach.
set aim [expr {$spare_reach - $spare_reach_margin}]
set grid_rows [expr {max(1, int(ceil($height / ($aim * sqrt(2)))))}]
set half_row [expr {$height / $grid_rows / 2}]
set grid_columns [expr {max(1, int(ceil($width / (2 * sqrt($aim ** 2 - $half_row ** 2)))))}]
set by_grid [expr {$grid_rows * $grid_columns}]
if {$by_share > $by_grid} {
    set grid_rows [expr {max($grid_rows, int(round(sqrt($by_share * $height / $width))))}]
    set grid_columns [expr {int(ceil(double($by_share) / $grid_rows))}]
}
puts "spares: $by_share groups by share, $by_grid by the grid, grid of $grid_columns x $grid_rows"
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $grid_columns}]
        set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $grid_rows}]
        add_target [format "r%dc%02d" $row $column] [expr {int($x)}] [expr {int($y)}]
    }
}

# Area outside the grid, such as a thin strip of rows, gets more groups at
# its farthest point until all of it is within reach.
set reach [expr {$aim * $dbu}]
set extra 0
while 1 {
    set farthest ""
    foreach point $points {
        lassign $point px py
        set nearest ""
        foreach target $targets {
            set distance [expr {hypot([lindex $target 1] - $px, [lindex $target 2] - $py)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$farthest eq "" || $nearest > $farthest_distance} {
            set farthest $point
            set farthest_distance $nearest
        }
    }
    if {$farthest_distance <= $reach} break
    add_target [format "fill%02d" $extra] {*}$farthest
    incr extra
}
puts "spares: [llength $targets] groups, the farthest usable point\
    [format %.1f [expr {$farthest_distance / $dbu}]] um from a group"

# A group inside a placement region joins the region's group, since the
# legalizer keeps every other cell out of a region.
proc region_group {x y} {
    foreach group [$::block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $group
            }
        }
    }
    return ""
}

# the cells, laid out in two rows at each place
set tie_low_net ""
set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm clk] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# Each group is centred on its place, logic in the lower row and the flops
# and ties in the upper one.
set logic_width 0
set upper_width 0
foreach {name master_name} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    if {[$master isSequential] || [string match TIE* $master_name]} {
        incr upper_width [$master getWidth]
    } else {
        incr logic_width [$master getWidth]
    }
}
set spares {}
foreach target $targets {
    lassign $target group x y
    set tie_net [odb::dbNet_create $block "spare_${group}_tie_low"]
    set region [region_group $x $y]
    set x_low [expr {$x - $logic_width / 2}]
    set x_high [expr {$x - $upper_width / 2}]
    set y [expr {$y - $row_height / 2}]
    foreach {name master_name} $spare_group {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master "spare_${group}_$name"]
        set is_flop [expr {[$inst findITerm SI] ne "NULL"}]
        if {$is_flop || [string match TIE* $master_name]} {
            $inst setLocation $x_high [expr {$y + $row_height}]
            incr x_high [$master getWidth]
        } else {
            $inst setLocation $x_low $y
            incr x_low [$master getWidth]
        }
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {[string match TIELO* $master_name]} {
                    $iterm connect $tie_net
                }
                continue
            }
            # A spare flop is left free on clk itself, so that the tree
            # builder hangs it on the nearest leaf of the ungated tree.
            if {$is_flop && $pin eq "CLK"} {
                $iterm connect $clock
            } elseif {$is_flop && $pin eq "SE"} {
                $iterm connect $scan_enable
            } elseif {$is_flop && $pin eq "SI"} {
                # the scan stitch connects it
            } else {
                $iterm connect $tie_net
            }
        }
        if {!$is_flop} {
            $inst setDoNotTouch 1
        }
        if {$region ne ""} {
            $region addInst $inst
        }
        lappend spares $inst
    }
    $tie_net setDoNotTouch 1
}
puts "spares: [llength $spares] cells in [llength $targets] groups"
