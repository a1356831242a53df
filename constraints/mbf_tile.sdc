# clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The focus-table macros come with a typical view only, so their arcs carry
# a 10% derate in place of the 5% on characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Holds scan_en at the mode's value (0 in func, 1 in shift) so that each mode
# times only the flop input it uses.
set_case_analysis $scan_enable [get_ports scan_en]

# port environment
set_load 5 [all_outputs]

# The timing view is written without the driver on the ports, because the
# view would otherwise count the driver into every arc.
if {![info exists ideal_drivers] || !$ideal_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half [expr {0.5 * $clock_period}]
set others_in [get_ports {rst_n scan_en scan_in*}]
set others_out [get_ports {fe_phase scan_out*}]

# Serializer link: its retiming takes 612 ps of the cycle (65% at 941 ps,
# 73% at 833 ps), so the first and last registers stand at the pins.
set_input_delay {*}$outside -max [expr {$mode eq "func" ? 612 : $half}] [get_ports dl_data*]
set_input_delay {*}$outside -min 0 [get_ports dl_data*]
set_output_delay {*}$outside -max [expr {$mode eq "func" ? 612 : $half}] [get_ports ul_data*]
set_output_delay {*}$outside -min 0 [get_ports ul_data*]

# front end
set_input_delay {*}$outside -max [expr {$mode eq "func" ? 425 : $half}] [get_ports fe_data*]
set_input_delay {*}$outside -min 0 [get_ports fe_data*]

# reset, phase and scan
set_input_delay {*}$outside -max $half $others_in
set_input_delay {*}$outside -min 0 $others_in
set_output_delay {*}$outside -max $half $others_out
set_output_delay {*}$outside -min 0 $others_out
