source flow/open.tcl

# M8 and M9 carry no resistance in the kit's estimate, which stops the grid
# analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# The M7 straps land on the partitions' supply pins: the first VSS strap
# is placed so that it falls on the westmost VSS pin piece of u_part0.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partitions [list [lindex [$inst getLocation] 0] $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
set first_partition [lindex $partitions 0]
set landings {}
foreach mpin [[[$first_partition getMaster] findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
        lappend landings [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set landings [lsort -integer -unique $landings]
set m7_pitch [ord::microns_to_dbu [dict get $m7_strap -pitch]]
if {[lindex $landings 1] - [lindex $landings 0] != $m7_pitch} {
    error "partition supply landings are [expr {[lindex $landings 1] - [lindex $landings 0]}] dbu apart, the M7 pitch is $m7_pitch"
}
set core_x [[$block getCoreArea] xMin]
set m7_offset [expr {(([lindex [$first_partition getLocation] 0] + [lindex $landings 0] - $core_x) % $m7_pitch)}]
lappend m7_strap -offset [ord::dbu_to_microns $m7_offset]

# Rails on M1 and M2, band straps on M5 and M6, and the M7, M8 and M9 mesh
# over the whole tile with its pins on M9.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap -pitch $strap_pitch
add_pdn_stripe -grid core -layer M6 {*}$m6_strap -pitch $strap_pitch
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's design rules want wider via spacing on V6 and V8 than pdngen
# gives by default (V6 cuts 45 nm apart at least, where pdngen puts them
# 34 nm apart).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions take their supply from the M7 straps onto their M6 pins.
define_pdn_grid -name partitions -voltage_domains Core -macro -cells $partition_master \
    -halo [lrepeat 4 $macro_grid_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# focus-table macros from the M5 straps
define_pdn_grid -name focus_tables -voltage_domains Core -macro -cells $focus_master \
    -halo [lrepeat 4 $macro_grid_halo]
add_pdn_connect -grid focus_tables -layers {M4 M5}

pdngen

# every supply pin piece of every partition under an M7 strap of its net
foreach net {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set missed 0
    set pieces 0
    foreach inst $partitions {
        if {[$inst getOrient] ne "R0"} {
            error "[$inst getName] is not placed R0"
        }
        lassign [$inst getLocation] dx dy
        foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                incr pieces
                set covered 0
                foreach strap $straps {
                    lassign $strap x0 y0 x1 y1
                    if {$x0 <= [$box xMin] + $dx && $x1 >= [$box xMax] + $dx && $y0 <= [$box yMin] + $dy && $y1 >= [$box yMax] + $dy} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} { incr missed }
            }
        }
    }
    puts "$net: $pieces partition pin pieces, $missed without an M7 strap"
    if {$missed} {
        error "$missed $net pin pieces of the partitions have no M7 strap"
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
