set design mbf_tile
source flow/settings/common.tcl
set dir $::env(FLAT_DIR)
set volts $::env(SUPPLY_VOLTS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $dir/flat.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet resistance is the kit's wire resistance per micron at each layer's
# minimum width, and a cut's is the kit's per via; M8, M9 and the pad layer
# have no kit figure and take M7's.
foreach {layer ohms} {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# cell powers
set powers [open $dir/powers.tsv]
set count 0
while {[gets $powers line] >= 0} {
    lassign [split $line \t] name watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr count
}
close $powers
puts "powers set on $count instances"

foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $dir/$net.vsrc -voltage_file $dir/$net.voltage.csv
}
puts "flat IR finished"
