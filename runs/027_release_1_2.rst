Run 27: release 1.2 from a clean checkout of fd22ebc
====================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
fd22ebc, with ``build`` linked to an empty folder: both levels rebuilt
from the sources with their spares, the metal-only change of the tile, the
hand-off views and flat timing of the base and of the changed tile,
``signoff`` on ``mbf_part``, ``mbf_tile`` and ``mbf_tile-eco``
with the release bars, the own checks of the base and of the changed tile,
and the flat IR check's failing case. It took 56 minutes and ended with
exit status 0.

::

   signoff run signoff/mbf_part.toml -j 6 --release
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/mbf_tile.toml -j 6 --release
   signoff run signoff/mbf_tile_eco.toml -j 6 --release
   PASS  frozen       6 of 6 items passed, 230 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbf_tile-eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS part: 4 chains
   SCAN SHIFT PASS tile: 20 chains
   XPROP PASS
   TARGETS PASS: 12 rows
   FLAT TIMING PASS
   FLAT IR PASS
   spare check of mbf_part: PASS
   spare check of mbf_tile: PASS
   FLAT IR FAIL
   flat IR check failed as expected
   SCAN SHIFT PASS tile: 20 chains
   XPROP PASS
   TARGETS PASS: 12 rows
   FLAT TIMING PASS
   FLAT IR PASS

The last five lines are the own checks of the changed tile. The final DEF
and GDS of all three layouts are byte for byte those of run 26, and every
sign-off figure in the three ``report.json`` files equals run 26's but
the simulator's run time, so the figures in run 26's record and its tables
of worst paths are this run's too. The record check compared every recorded
figure with ``runs/signoff.csv`` (renewed from run 26) and passed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``mbf_part``
     - ``mbf_tile``
     - ``mbf_tile-eco``
   * - Verdict, release bars
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Power (mW)
     - 23.00
     - 107.78
     - 107.78
   * - Setup / hold, func (ps)
     - +12.3 / +11.7
     - +41.9 / +4.2
     - +41.9 / +4.2
   * - Clock skew (ps)
     - 19.0
     - 28.3
     - 28.3
   * - IR drop
     - 0.48%
     - 0.46%
     - 0.46%

Worst paths
-----------

``mbf_part``:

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
     - ``g_slice[1].u_slice.u_line_west.g_element[5].u_prefetch.sample_queue[0]$_DFF_P_``
     - ``g_slice[1].u_slice.u_line_west.g_element[5].u_accumulator.value[10]$_DFF_P_``
     - +12.3
     - 19
   * - func
     - setup SS
     - ``g_slice[2].u_slice.control_active[3]$_DFFE_PP_``
     - ``g_slice[2].u_slice.u_line_east.g_element[1].u_accumulator.value[10]$_DFF_P_``
     - +12.4
     - 23
   * - func
     - setup SS
     - ``g_slice[2].u_slice.u_line_west.g_element[6].u_accumulator.value[1]$_DFF_P_``
     - ``g_slice[2].u_slice.u_tree.quads_q[1][14]$_DFF_P_``
     - +13.0
     - 21
   * - func
     - hold FF
     - ``g_slice[0].u_slice.u_line_east.g_element[5].u_engine.rate[0]$_DFF_P_``
     - ``g_slice[0].u_slice.u_line_east.g_element[6].u_engine.rate[0]$_DFF_P_``
     - +11.7
     - 1
   * - func
     - hold FF
     - ``g_slice[0].u_slice.u_tree.quads_q[3][1]$_DFF_P_``
     - ``g_slice[0].u_slice.u_tree.quads_q[3][2]$_DFF_P_``
     - +11.8
     - 1
   * - func
     - hold FF
     - ``g_slice[1].u_slice.control_active[0]$_DFFE_PP_``
     - ``g_slice[1].u_slice.control_active[13]$_DFFE_PP_``
     - +11.8
     - 1
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[3].u_slice.u_line_east.u_macro.u_regfile``
     - +4506.2
     - 9
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[0].u_slice.u_line_west.u_write_buffer.g_column[2].u_gate.u_cell``
     - +4524.7
     - 9
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[2].u_slice.u_line_east.u_write_buffer.g_column[2].u_gate.u_cell``
     - +4526.2
     - 9
   * - shift
     - hold FF
     - ``g_slice[0].u_slice.u_line_east.g_element[5].u_engine.rate[0]$_DFF_P_``
     - ``g_slice[0].u_slice.u_line_east.g_element[6].u_engine.rate[0]$_DFF_P_``
     - +11.7
     - 1
   * - shift
     - hold FF
     - ``g_slice[0].u_slice.u_tree.quads_q[3][1]$_DFF_P_``
     - ``g_slice[0].u_slice.u_tree.quads_q[3][2]$_DFF_P_``
     - +11.8
     - 1
   * - shift
     - hold FF
     - ``g_slice[1].u_slice.control_active[0]$_DFFE_PP_``
     - ``g_slice[1].u_slice.control_active[13]$_DFFE_PP_``
     - +11.8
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
     - ``u_cic1.stage3_first_q$_DFF_P_``
     - ``u_cic1.lane[1].sample_b_q[15]$_DFF_P_``
     - +41.9
     - 25
   * - func
     - setup SS
     - ``u_cic2.sum_pair_q$_DFF_P_``
     - ``u_cic2.lane[1].integrator1_b_q[14]$_DFF_P_``
     - +48.7
     - 28
   * - func
     - setup SS
     - ``u_cic1.stage3_first_q$_DFF_P_``
     - ``u_cic1.lane[1].sample_b_q[14]$_DFF_P_``
     - +50.0
     - 24
   * - func
     - hold FF
     - ``u_cic0.lane[1].sample_b_q[12]$_DFF_P_``
     - ``u_cic0.frame_ready$_SDFF_PP0_``
     - +4.2
     - 1
   * - func
     - hold FF
     - ``u_cic2.lane[0].integrator1_b_q[0]$_DFF_P_``
     - ``u_cic2.stage3_first_q$_DFF_P_``
     - +4.2
     - 1
   * - func
     - hold FF
     - ``u_cic2.lane[1].integrator1_b_q[5]$_DFF_P_``
     - ``u_cic2.sum_data_q[27]$_DFF_P_``
     - +7.0
     - 1
   * - shift
     - setup SS
     - ``u_part1``
     - ``scan_out[7]``
     - +4624.5
     - 9
   * - shift
     - setup SS
     - ``u_part3``
     - ``scan_out[15]``
     - +4626.3
     - 8
   * - shift
     - setup SS
     - ``u_part2``
     - ``scan_out[11]``
     - +4626.5
     - 9
   * - shift
     - hold FF
     - ``u_cic0.lane[1].sample_b_q[12]$_DFF_P_``
     - ``u_cic0.frame_ready$_SDFF_PP0_``
     - +4.2
     - 1
   * - shift
     - hold FF
     - ``u_cic2.lane[0].integrator1_b_q[0]$_DFF_P_``
     - ``u_cic2.stage3_first_q$_DFF_P_``
     - +4.2
     - 1
   * - shift
     - hold FF
     - ``u_cic2.lane[1].integrator1_b_q[5]$_DFF_P_``
     - ``u_cic2.sum_data_q[27]$_DFF_P_``
     - +7.0
     - 1

``mbf_tile-eco``:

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
     - ``u_cic1.stage3_first_q$_DFF_P_``
     - ``u_cic1.lane[1].sample_b_q[15]$_DFF_P_``
     - +41.9
     - 25
   * - func
     - setup SS
     - ``u_cic2.sum_pair_q$_DFF_P_``
     - ``u_cic2.lane[1].integrator1_b_q[14]$_DFF_P_``
     - +48.7
     - 28
   * - func
     - setup SS
     - ``u_cic1.stage3_first_q$_DFF_P_``
     - ``u_cic1.lane[1].sample_b_q[14]$_DFF_P_``
     - +50.0
     - 24
   * - func
     - hold FF
     - ``u_cic0.lane[1].sample_b_q[12]$_DFF_P_``
     - ``u_cic0.frame_ready$_SDFF_PP0_``
     - +4.2
     - 1
   * - func
     - hold FF
     - ``u_cic2.lane[0].integrator1_b_q[0]$_DFF_P_``
     - ``u_cic2.stage3_first_q$_DFF_P_``
     - +4.2
     - 1
   * - func
     - hold FF
     - ``u_cic2.lane[1].integrator1_b_q[5]$_DFF_P_``
     - ``u_cic2.sum_data_q[27]$_DFF_P_``
     - +7.0
     - 1
   * - shift
     - setup SS
     - ``u_part1``
     - ``scan_out[7]``
     - +4624.5
     - 9
   * - shift
     - setup SS
     - ``u_part3``
     - ``scan_out[15]``
     - +4626.3
     - 8
   * - shift
     - setup SS
     - ``u_part2``
     - ``scan_out[11]``
     - +4626.5
     - 9
   * - shift
     - hold FF
     - ``u_cic0.lane[1].sample_b_q[12]$_DFF_P_``
     - ``u_cic0.frame_ready$_SDFF_PP0_``
     - +4.2
     - 1
   * - shift
     - hold FF
     - ``u_cic2.lane[0].integrator1_b_q[0]$_DFF_P_``
     - ``u_cic2.stage3_first_q$_DFF_P_``
     - +4.2
     - 1
   * - shift
     - hold FF
     - ``u_cic2.lane[1].integrator1_b_q[5]$_DFF_P_``
     - ``u_cic2.sum_data_q[27]$_DFF_P_``
     - +7.0
     - 1

Nothing failed or went unrun. Two earlier release runs were stopped: one of
f163b67 after its flat timing (run 25 record), and one of 2f36354 at the
tile's clock tree, once it was seen that the change script of run 26, which
takes each source net by slack, had not been committed. fd22ebc adds that
script, and this run shows that the committed files rebuild run 26's
layouts.
