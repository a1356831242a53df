Run 30: release 2.0 from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of d6f2781,
the release commit, with ``build`` linked to an empty folder. It rebuilt
both levels from the sources, wrote the hand-off views and flat timing,
signed off both levels with the release bars and ran every own check. It
ended without an error in 46 minutes::

   SIGNOFF PASS mbf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS part: 4 chains
   SCAN SHIFT PASS tile: 20 chains
   XPROP PASS
   TARGETS PASS: 12 rows
   FLAT TIMING PASS
   FLAT IR PASS
   spare check of mbf_part: PASS
   spare check of mbf_tile: PASS
   flat IR check failed as expected

The GDS, DEF and routed netlists of both levels are byte for byte those of
run 29, and every sign-off figure is run 29's (``runs/signoff.csv``, whose
record check passed at both levels): partition setup +7.2 ps and hold
+9.7 ps, tile +21.7 and +7.3 ps, 26.03 and 120.95 mW. Run 29's record holds
the full table against release 1.2.

The same day's CI run (``.ci/run`` with an empty HOME, on a clone of
44b0882) passed in 8 minutes 36 seconds.

Worst paths
-----------

``mbf_part`` (``python3 runs/worst_paths.py build/signoff/mbf_part``):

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
     - ``g_slice[0].u_slice.control_active[3]$_DFFE_PP_``
     - ``g_slice[0].u_slice.u_line_west.g_element[6].u_accumulator.value[12]$_DFF_P_``
     - +7.2
     - 21
   * - func
     - setup SS
     - ``g_slice[0].u_slice.control_active[3]$_DFFE_PP_``
     - ``g_slice[0].u_slice.u_line_west.g_element[7].u_accumulator.value[12]$_DFF_P_``
     - +8.2
     - 20
   * - func
     - setup SS
     - ``g_slice[0].u_slice.control_active[3]$_DFFE_PP_``
     - ``g_slice[0].u_slice.u_line_east.g_element[2].u_accumulator.value[11]$_DFF_P_``
     - +8.3
     - 21
   * - func
     - hold FF
     - ``g_slice[3].u_slice.u_line_east.u_read_sched.first_read$_SDFF_PP0_``
     - ``g_slice[3].u_slice.u_line_east.u_read_sched.fill_slot[2]$_DFFE_PP_``
     - +9.7
     - 1
   * - func
     - hold FF
     - ``g_slice[0].u_slice.u_tree.quads_q[3][1]$_DFF_P_``
     - ``g_slice[0].u_slice.u_tree.quads_q[2][0]$_DFF_P_``
     - +11.9
     - 1
   * - func
     - hold FF
     - ``g_slice[2].u_slice.u_line_east.g_element[7].u_prefetch.next_word[5]$_DFF_P_``
     - ``g_slice[2].u_slice.u_fe_capture.samples[10]$_DFF_P_``
     - +12.0
     - 1
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[0].u_slice.u_line_west.u_macro.u_regfile``
     - +4637.6
     - 7
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[2].u_slice.u_line_west.u_macro.u_regfile``
     - +4638.2
     - 6
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[0].u_slice.u_line_east.u_macro.u_regfile``
     - +4639.8
     - 7
   * - shift
     - hold FF
     - ``g_slice[3].u_slice.u_line_east.u_read_sched.first_read$_SDFF_PP0_``
     - ``g_slice[3].u_slice.u_line_east.u_read_sched.fill_slot[2]$_DFFE_PP_``
     - +9.7
     - 1
   * - shift
     - hold FF
     - ``g_slice[0].u_slice.u_tree.quads_q[3][1]$_DFF_P_``
     - ``g_slice[0].u_slice.u_tree.quads_q[2][0]$_DFF_P_``
     - +11.9
     - 1
   * - shift
     - hold FF
     - ``g_slice[2].u_slice.u_line_east.g_element[7].u_prefetch.next_word[5]$_DFF_P_``
     - ``g_slice[2].u_slice.u_fe_capture.samples[10]$_DFF_P_``
     - +12.0
     - 1

``mbf_tile``:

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
     - ``dl_data[0]``
     - ``u_dl_rx.symbol_q[0]$_DFF_P_``
     - +21.7
     - 4
   * - func
     - setup SS
     - ``u_cic3.lane[1].integrator2_b_q[0]$_DFF_P_``
     - ``u_cic3.lane[1].comb1_q[23]$_DFF_P_``
     - +26.4
     - 28
   * - func
     - setup SS
     - ``dl_data[2]``
     - ``u_dl_rx.symbol_q[2]$_DFF_P_``
     - +27.3
     - 3
   * - func
     - hold FF
     - ``scan_in[18]``
     - ``spare_fill05_flop0``
     - +7.3
     - 3
   * - func
     - hold FF
     - ``u_cic0.lane[0].integrator2_b_q[1]$_DFF_P_``
     - ``u_cic0.lane[0].integrator2_a_q[4]$_DFF_P_``
     - +7.8
     - 1
   * - func
     - hold FF
     - ``spare_r1c03_flop0``
     - ``spare_r1c03_flop1``
     - +9.8
     - 1
   * - shift
     - setup SS
     - ``fe_data[166]``
     - ``u_part2``
     - +4651.5
     - 1
   * - shift
     - setup SS
     - ``fe_data[172]``
     - ``u_part2``
     - +4651.9
     - 1
   * - shift
     - setup SS
     - ``fe_data[181]``
     - ``u_part2``
     - +4652.1
     - 1
   * - shift
     - hold FF
     - ``scan_in[18]``
     - ``spare_fill05_flop0``
     - +7.3
     - 3
   * - shift
     - hold FF
     - ``u_cic0.lane[0].integrator2_b_q[1]$_DFF_P_``
     - ``u_cic0.lane[0].integrator2_a_q[4]$_DFF_P_``
     - +7.8
     - 1
   * - shift
     - hold FF
     - ``spare_r1c03_flop0``
     - ``spare_r1c03_flop1``
     - +9.8
     - 1
