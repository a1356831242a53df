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
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
