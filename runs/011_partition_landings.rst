Run 11: partition with supply pins at the landings, renewed limits
==================================================================

The partition was rebuilt (``make final-part views-part``, 3.5 minutes) with
its supply pins cut down to the pieces of its M6 straps on which the tile's
M7 straps land, and signed off against the renewed limits, which no longer
add power to the delay-line macros (``signoff run signoff/mbf_part.toml -j 8
--record``, 22 minutes). A second build from the same scripts in another
folder gave a byte-identical DEF.

Supply pins
-----------

Each of the 14 M6 straps of a net now carries 15 pin pieces, 0.544 um wide
and 10.944 um apart, the VSS pieces centred 2.0 um from the west edge and the
VDD pieces 1.088 um east of them (210 pieces a net). The grid stage reports
them:

::

   VDD: 14 straps, 210 pin pieces
   VSS: 14 straps, 210 pin pieces

The sign-off drop analysis now feeds the partition at these pieces alone,
which is stricter than feeding it along the whole straps, and reads 1.79%
against 1.60% in run 7, where the macros also carried 1.2 mW more each.

Result
------

::

   PASS  slack        36 of 36 items passed, 224 s
   PASS  power        3 of 3 items passed, 1009 s
   PASS  gatesim      22 of 22 items passed, 1011 s
   PASS  drc          3 of 3 items passed, 1222 s
   PASS  mutants      2 of 2 items passed, 1250 s
   PASS  ir           2 of 2 items passed, 1298 s
   SIGNOFF PASS mbf_part: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 7
     - Run 11
   * - Setup slack at SS, func / shift
     - +26.9 / +4526.9 ps
     - +19.9 / +4508.3 ps
   * - Hold slack at FF
     - +9.3 ps
     - +8.7 ps
   * - Clock latency, skew, port-register skew, clock slew
     - 159.8, 18.1, 8.2, 29.2 ps
     - 159.7, 18.7, 9.3, 28.7 ps
   * - Static IR drop (limit 2%)
     - 1.60%, fed along the straps
     - 1.79% (12.6 mV), fed at the pieces
   * - Power on the workload
     - 67.2 mW
     - 57.6 mW, of which 46.9 mW in the macros
   * - Placed cells without taps
     - 32,780
     - 32,783
   * - Coverage, mutants (all, control)
     - 100%, 100%, 100%, 95%
     - 100%, 100%, 100%, 95%

The flow's own report gives the same figures as in run 7 (setup +21.9 ps at
SS, hold +9.8 ps at FF, 5,056 um2 of cells), so the cells and signal wires
did not move, yet sign-off reads 7 ps less setup slack at SS. The supply
pins are the only change in the layout. The cause was not traced.

Worst paths
-----------

Worst three setup paths at SS and hold paths at FF in each mode, from the
sign-off reports (``python3 runs/worst_paths.py build/signoff/mbf_part``):

.. list-table::
   :header-rows: 1
   :widths: 10 10 33 33 8 6

   * - Mode
     - Check
     - Start
     - End
     - Slack (ps)
     - Stages
   * - func
     - setup SS
     - ``g_slice[0].u_slice.u_line_west.g_element[0].u_accumulator.value[1]$_DFF_P_``
     - ``g_slice[0].u_slice.u_tree.quads_q[0][14]$_DFF_P_``
     - +19.9
     - 23
   * - func
     - setup SS
     - ``g_slice[2].u_slice.control_active[3]$_DFFE_PP_``
     - ``g_slice[2].u_slice.u_line_west.g_element[1].u_accumulator.value[9]$_DFF_P_``
     - +22.7
     - 24
   * - func
     - setup SS
     - ``g_slice[2].u_slice.control_active[3]$_DFFE_PP_``
     - ``g_slice[2].u_slice.u_line_west.g_element[1].u_accumulator.value[10]$_DFF_P_``
     - +22.8
     - 23
   * - func
     - hold FF
     - ``g_slice[3].u_slice.control_active[1]$_DFFE_PP_``
     - ``g_slice[3].u_slice.u_line_west.g_element[4].u_accumulator.value[1]$_DFF_P_``
     - +8.7
     - 1
   * - func
     - hold FF
     - ``g_slice[3].u_slice.u_line_east.g_element[4].u_prefetch.sample_queue[0]$_DFF_P_``
     - ``g_slice[3].u_slice.u_line_west.g_element[4].u_engine.phase[9]$_DFF_P_``
     - +8.7
     - 1
   * - func
     - hold FF
     - ``g_slice[0].u_slice.u_line_west.g_element[6].u_prefetch.next_word[1]$_DFF_P_``
     - ``g_slice[0].u_slice.u_fe_capture.fe_q[0]$_DFF_P_``
     - +9.3
     - 1
   * - shift
     - setup SS
     - ``prm_type[0]``
     - ``u_line_control.update$_DFF_P_``
     - +4508.3
     - 10
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[0].u_slice.u_line_west.u_macro.u_regfile``
     - +4526.0
     - 9
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[0].u_slice.u_line_east.u_macro.u_regfile``
     - +4532.9
     - 9
   * - shift
     - hold FF
     - ``g_slice[3].u_slice.control_active[1]$_DFFE_PP_``
     - ``g_slice[3].u_slice.u_line_west.g_element[4].u_accumulator.value[1]$_DFF_P_``
     - +8.7
     - 1
   * - shift
     - hold FF
     - ``g_slice[3].u_slice.u_line_east.g_element[4].u_prefetch.sample_queue[0]$_DFF_P_``
     - ``g_slice[3].u_slice.u_line_west.g_element[4].u_engine.phase[9]$_DFF_P_``
     - +8.7
     - 1
   * - shift
     - hold FF
     - ``g_slice[0].u_slice.u_line_west.g_element[6].u_prefetch.next_word[1]$_DFF_P_``
     - ``g_slice[0].u_slice.u_fe_capture.fe_q[0]$_DFF_P_``
     - +9.3
     - 1

Paths that the dead-element mask will gate
------------------------------------------

The mask will clear an element's accumulator, so its change reaches the
accumulators' value registers and clock-gate enables, and the adder trees
behind them. Their setup slack at SS now, from the routed partition with its
extracted parasitics (``runs/mask_paths.tcl`` in the layout tool, the
flow's own timing, which reads 6 ps lower than sign-off's on the worst path):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Paths
     - Worst endpoint
     - Slack at SS
   * - Into the accumulator values (896 inputs)
     - ``g_slice[2]...g_element[1].u_accumulator.value[9]``
     - +15.4 ps
   * - Into the accumulators' clock-gate enables (64)
     - ``g_slice[1]...g_element[7].u_accumulator.u_value_gate``
     - +282.5 ps
   * - From the accumulators into the adder trees
     - ``g_slice[0].u_slice.u_tree.quads_q[0][14]``
     - +13.7 ps

The clear enters the value registers' data input through the saturation
logic's last stage, so the mask adds one gate on the clear's side of that
path, not on the adder's. The adder-tree paths start at the value registers
and are not touched.
