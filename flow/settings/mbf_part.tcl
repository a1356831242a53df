# synthesis
# The outline was fixed at the first freeze from 54% utilization, and the
# write buffers came later. The partition is built area first at the
# highest effort: at 833 ps the high effort gave 55.1% at freeze on that
# outline, the highest 55.0% with 2 ps more setup slack after routing.
set synth_effort max
set synth_goal area
set synth_blackboxes {}
set synth_keep_modules {}
set synth_extra_libs {}

# views of other levels
set block_lefs {}
set block_libs(SS) {}
set block_libs(TT) {}
set block_libs(FF) {}
set block_gds {}

# floorplan
# The first synthesis gave 4,377 um2 of cells, 48 um2 of taps and 1,873 um2
# of macros. At 54% that needs 11,660 um2 of core, which 160 x 76 um gives
# while the tile keeps a 92 um band.
set die_width 160.0
set die_height 76.0
set core_margin 1.08
set slice_count 4
set delay_line_master fakeregfile_64x64
set delay_line_slice {g_slice\[(\d+)\]}
set delay_line_sides {u_line_west u_line_east}
set macro_keepout 1.0
set pin_layer M5
set side_pin_layer M4
set fe_pin_inset 10.0
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# power grid
set rail_width 0.018
set strap_pitch 5.4
set m5_strap {-width 0.12 -spacing 0.072 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -offset 0.513}
set macro_grid_halo 1.0

# The supply pins are the pieces of the M6 straps on which the top's M7
# straps land: a VSS strap centred at the offset, VDD one width and one
# spacing east of it, repeated at the pitch. The top places the partitions
# at a multiple of this pitch apart.
set landing_pitch 10.944
set landing_offset 2.0
set landing_width 0.544
set landing_spacing 0.544

# placement
set place_density 0.62
set place_seed 1
set scan_chain_count 4
set scan_first_port 0

# spares: placed instances of release 1.1, and a group beside each slice's
# front-end pins and the south pins
set spare_planned_instances 33421
set spare_banks {
    fe {fe_data*} 4
    south {!fe_data* *} 1
}

# placement repair
set port_buffer BUFx4f_ASAP7_75t_R
set setup_margin 0
set max_utilization 80
# Slew margin (percent of the limit) of the design repairs, for the gap
# between estimated and extracted wires. Sign-off read scan-enable pins at
# up to 5% above the limit where the repair had seen none.
set slew_margin 10

# clock tree and its repair
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_leaf_buffer BUFx4f_ASAP7_75t_SL
set clock_memory_buffer BUFx12f_ASAP7_75t_SL
set clock_max_slew 45
set clock_tap_distance 30
set clock_max_skew 25
# Each macro pin sits behind its gate and a buffer, one cell more than a
# register leaf. The gate moves up the tree until the pin is clocked no
# later than the registers beside it.
set memory_clock_lead 0
# Register leaves and gated branches are trimmed toward the mean arrival
# at SS and FF on extracted wires, then the spread itself, as in the top.
# The builder balances gated branches coarsely: with the spares placed, the
# write-buffer column gates came 40 ps after the earliest leaves.
set clock_trim_registers 1
set clock_trim_tolerance 8
set clock_trim_tolerance_fast 8
set clock_trim_swaps 300
set clock_trim_largest 400
set hold_margin 6

# routing
# Detailed routing starts only when setup at global route is no worse than
# this, since the router gives back little of a larger miss.
set route_setup_floor -10

# picture, in um per pixel
set picture_resolution 0.25

# targets held by the floorplan check
# The outline holds the synthesized netlist at 54%. The scan swap and the
# repairs add some 5 points by placement, so the placed design may lie
# between 52% and 62%.
set utilization_range {0.52 0.62}
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6
