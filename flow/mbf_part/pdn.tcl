source flow/open.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails on M1 and M2 under every row, straps on M5 and M6, and the supply
# pins on M6.
define_pdn_grid -name core -voltage_domains Core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap -pitch $strap_pitch
add_pdn_stripe -grid core -layer M6 {*}$m6_strap -pitch $strap_pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# delay-line macros take their supply from the M5 straps
define_pdn_grid -name delay_lines -voltage_domains Core -macro -cells $delay_line_master \
    -halo [lrepeat 4 $macro_grid_halo]
add_pdn_connect -grid delay_lines -layers {M4 M5}

pdngen

# supply pins cut down to the landings
set landing_dbu [ord::microns_to_dbu $landing_pitch]
set half_width [expr {[ord::microns_to_dbu $landing_width] / 2}]
set centre(VSS) [ord::microns_to_dbu $landing_offset]
set centre(VDD) [expr {$centre(VSS) + [ord::microns_to_dbu [expr {$landing_width + $landing_spacing}]]}]
foreach net {VDD VSS} {
    set port [[ord::get_db_block] findBTerm $net]
    set straps {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
    }
    set pieces 0
    foreach strap $straps {
        lassign $strap layer x_min y_min x_max y_max
        for {set x $centre($net)} {$x + $half_width <= $x_max} {incr x $landing_dbu} {
            if {$x - $half_width < $x_min} continue
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin $layer [expr {$x - $half_width}] $y_min [expr {$x + $half_width}] $y_max
            $pin setPlacementStatus FIRM
            incr pieces
        }
    }
    puts "$net: [llength $straps] straps, $pieces pin pieces"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
