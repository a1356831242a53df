# synthesis
set synth_effort medium
set synth_blackboxes {mbf_part}
set synth_keep_modules {mbf_cic mbf_prm_fanout mbf_dl_rx mbf_framer mbf_focus_table mbf_line_seq mbf_config mbf_timing_gen}
# The partition's views come from its own build. BLOCK_DIR names another
# one, such as the partition after an ECO, for views and streams of the
# unchanged top.
set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/flow/mbf_part"}]
set synth_extra_libs [glob -nocomplain $block_dir/views/mbf_part_SS.lib]

# views of the placed partition
set block_lefs [list $block_dir/views/mbf_part.lef]
foreach corner {SS TT FF} {
    set block_libs($corner) [list $block_dir/views/mbf_part_$corner.lib]
}
set block_gds [list $block_dir/final.gds]
# the partition's own mean register latency, from its clock report
set block_clock_metrics $block_dir/reports/clock.metrics

# floorplan
set die_width 660.0
set die_height 170.0
set core_margin 1.08
set partition_master mbf_part
set partition_count 4
set partition_index {u_part(\d+)}
# The partitions stand 164.16 um apart, fifteen times the pitch of their
# supply landings, so that the M7 straps land alike on all four. The row
# starts on the 0.192 um grid that the M5 and M6 tracks share.
set partition_channel 4.16
set partition_grid 0.192
# rows between the partitions and the north edge for the front-end pin
# buffers, eight rows once the partitions' keep-out is taken off
set pin_buffer_strip 3.24
# The front-end pin buffers are the top's whole share of the fe_data
# budget, so they are the fast threshold.
set fe_pin_buffer BUFx4f_ASAP7_75t_SL
set focus_master fakeram_256x128
set focus_index {u_ram(\d+)}
set focus_orientations {R0 R0 MY}
set macro_keepout 1.0
set pin_layer M5
set side_pin_layer M4
set link_pin_span 120.0

# Each partition's CIC group and parameter fan-out are held in a strip of
# the band right under it, the link logic at the centre of the south edge.
# The rest of the band stays open to the other top logic.
set column_groups {u_cic u_fanout}
set column_height 40.0
set link_groups {u_dl_rx u_framer}
set link_region_width 120.0
set link_region_height 30.0
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# power grid
set rail_width 0.018
set strap_pitch 5.4
set m5_strap {-width 0.12 -spacing 0.072 -offset 0.3}
# The M6 offset puts one pair of straps in the pin-buffer strip above the
# partitions, whose rails have no other way up to the mesh.
set m6_strap {-width 0.288 -spacing 0.096 -offset 3.843}
# The M7 offset follows the partitions' supply landings.
set m7_strap {-width 0.544 -spacing 0.544 -pitch 10.944}
set m8_strap {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0}
set m9_strap {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0}
set macro_grid_halo 1.0

# placement
set place_density 0.55
set place_seed 1
set scan_chain_count 4
set scan_first_port 16

# spares: placed instances of release 1.1, a group beside the front-end pins
# of each partition in the pin-buffer strip and one at the link pins. The
# grid covers the band under the partitions; the strip gets groups at its
# farthest points.
set spare_planned_instances 16290
set spare_banks {
    fe {fe_data*} 4
    link {dl_* ul_*} 1
}
set spare_grid_below $partition_master

# placement repair
set port_buffer BUFx4f_ASAP7_75t_R
# Detailed routing took 23 ps from the link-to-focus-table paths in the
# last run, so each repair aims that far above zero.
set setup_margin 20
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
# The builder keeps back about 43 ps of the skew limit for what legalizing
# and routing add. Under a limit of 25 ps it had no room left to balance
# the tree, and hold repair paid for the skew: 51 ps is the limit that its
# own report names.
set clock_max_skew 51

# The top's clock is a designed trunk (flow/mbf_tile/trunk.tcl), an H along
# a row under the focus macros, from which every partition pin gets the same
# cells and wire. The builder grows only the leaves below its taps.
set clock_trunk flow/mbf_tile/trunk.tcl
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_threshold SL
# The link chains are of regular threshold, the slowest at SS against FF,
# so that a chain can move its group at one corner more than at the other.
set trunk_delay_buffer BUFx2_ASAP7_75t_R
set trunk_row 2.0
# each partition pin's own buffer stands this far (um) south of the pin
set trunk_pin_inset 2.5
# Partition pins come this much after the top's mean less the partition's
# latency, so that no partition's fe_data register is clocked before the
# flat mean.
set trunk_pin_lag 3.0
# the window of the four pins after extraction, at SS and at FF
set trunk_pin_window 4.0
set trunk_pin_window_fast 5.0
# half a delay stage, in ps
set trunk_stage_tolerance 6.0
# sizes that the last stage of a chain may take
set trunk_variants {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
# A focus macro needs 50 ps of hold at its inputs and 8 ps of uncertainty
# against 26 ps of clock to output from its fastest launching flop at FF,
# about 35 to 40 ps of lead at FF. The tree stage aims 4 ps higher, since
# the extracted leads came out 3 to 4 ps under the estimated ones. The lead
# at SS is aimed at too, at the ratio that the two split branches gave.
set trunk_memory_lead 42.0
set trunk_memory_lead_slow 58.0
# Link groups (group, ports, direction, weight of hold at FF against setup
# at SS) get chains of their own. The dl_* inputs reach their registers
# through hold buffers alone, each about 2.5 times slower at SS than at FF.
# Placed on setup alone, the ul_* outputs came 22.8 ps early at FF and left
# 0.7 ps of flat hold, so their hold at FF weighs twice their setup at SS.
# The limit keeps the registers inside sign-off's 30 ps of port skew.
set link_ports {
    dl {dl_data*} in 2.5
    ul {ul_data*} out 2.0
}
set link_offset_limit 20
set link_chain_max 12
# Register leaves and gated branches are trimmed toward the mean arrival,
# at SS and at FF. A second pass narrows the spread at both corners, by at
# most so many threshold swaps, on buffers and gates above at most so many
# registers.
set clock_trim_registers 1
set clock_trim_tolerance 8
set clock_trim_tolerance_fast 8
set clock_trim_swaps 300
set clock_trim_largest 400
set hold_margin 2

# routing
# Detailed routing starts only when setup at global route is no worse than
# this, since the router gives back little of a larger miss.
set route_setup_floor -10

# picture, in um per pixel
set picture_resolution 0.25

# targets held by the floorplan check
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9
