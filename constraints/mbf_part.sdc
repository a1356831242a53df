# clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the partition's own cells: the delay-line macros' derate and the
# write-buffer hold exception
source constraints/mbf_part.cells.sdc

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
set control [get_ports {rst_n fe_phase prm_*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set results [get_ports {sum_*}]

# In the tile the registers that launch into the partition can be clocked
# up to 25 ps ahead of the partition's own mean arrival, so hold on every
# data input is checked against a change that much early.
set early_launch -25

# front-end bits: the 425 ps outside the tile plus at most 60 ps of top wire
set_input_delay {*}$outside -max [expr {$mode eq "func" ? 485 : $half}] [get_ports fe_data*]
set_input_delay {*}$outside -min $early_launch [get_ports fe_data*]

# Parameter bus, phase and reset are launched by a top register in the band
# under the partition. The top's share of that path was 411 ps at 941 ps and
# the partition's 257 ps, so of the 805 ps left at 833 ps the top keeps
# 460 ps and the partition 345 ps, each side with at least 42 ps to spare.
set_input_delay {*}$outside -max [expr {$mode eq "func" ? 460 : $half}] $control
set_input_delay {*}$outside -min $early_launch $control

# Subarray sums are captured by a top register under the partition. The
# top's share was 176 ps and the partition's 207 ps, so the top keeps
# 424 ps and the partition 381 ps.
set_output_delay {*}$outside -max [expr {$mode eq "func" ? 424 : $half}] $results
set_output_delay {*}$outside -min 0 $results

# scan
set_input_delay {*}$outside -max $half $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $half [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
