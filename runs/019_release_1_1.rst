Run 19: release 1.1, scan-enable slew and both levels signed off
================================================================

Run 18 left the tile failing sign-off's electrical check on the slew at
scan-enable pins (34 SE pins at up to 335.5 ps of 320 ps at SS), and a 15%
slew margin on the design repair at global route had not helped (run 18b).

Cause and fix
-------------

Each mode's constraints hold ``scan_en`` by case analysis (0 in func, 1 in
shift). The timer gives a held net no slew, so the design repair never saw
the scan-enable trees at all, with or without a margin. Sign-off times the
same pins with slew. Freeing ``scan_en`` on run 19's tile database at
global route, before the fix, showed the same picture as sign-off::

   === scan_en held
   (no max slew violations)
   === scan_en free
   u_focus_table.buffer_slot[15].value_q[0]$_DFF_P_/SE  320.00  346.65  -26.65 (VIOLATED)
   u_focus_table.buffer_slot[14].value_q[0]$_DFF_P_/SE  320.00  346.55  -26.55 (VIOLATED)
   ...                                                   (34 pins in all)

Commit c69d150 lifts the case analysis around every design repair (after
placement, and before and after the timing repairs at global route) and
gives those repairs a 10% slew margin for the gap between estimated and
extracted wires. At global route the tile then had no slew violation with
``scan_en`` free. Both levels were rebuilt with it. The routed repair still
runs with ``scan_en`` held, so nothing in the flow checks these nets after
detailed routing; sign-off's electrical check is what judges them.

What was run
------------

* ``make final-part views-part final-tile views-tile flat-timing handoff``
  on c69d150 in the working tree (about 3 minutes for the partition and
  12 for the tile), then ``signoff run signoff/mbf_tile.toml --only
  electrical`` (PASS, 13 of 13, 538 s).
* ``signoff run signoff/mbf_part.toml -j 6`` (SIGNOFF PASS, 11 minutes),
  then ``signoff run signoff/mbf_tile.toml -j 6 --record`` (SIGNOFF PASS,
  31 minutes), which wrote the tile's rows of ``runs/signoff.csv``. The
  partition's rows were written from its run's ``report.json``. Neither
  ran with the release bars; the release run follows (run 20).
* ``make power-estimates`` on the same build, and ``make scan-shift xprop
  targets flat-check flat-ir test-flat-ir``.

Sign-off
--------

::

   SIGNOFF PASS mbf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  electrical   13 of 13 items passed, 1189 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s

Own checks::

   SCAN SHIFT PASS part: 4 chains
   SCAN SHIFT PASS tile: 20 chains
   XPROP PASS
   TARGETS FAIL: 1 of 12 rows missed
     partition utilization at freeze  54%  55.3%  FAIL
   FLAT TIMING PASS
   FLAT IR PASS (fed along every M9 strap: tile flat 0.93%, top's share 0.58%)
   flat IR check failed as expected (fed at the strap ends: top's share 2.11%)

The utilization row stays a miss. Release 1.1 keeps release 1.0.1's
outline, which was drawn at 54% from the first freeze's synthesis; the
release's own synthesis fills the same core to 55.3%. The routed partition
is at 62.2% with 30 ps of setup slack and no router violation.

Power
-----

Sign-off's figures are the workload run over its whole length, at TT. The
tile's figure takes each focus macro at its Liberty power plus the 3.0 mW
that the limits add to it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0.1 (run 17)
     - Release 1.1 (run 19)
     - Target
   * - ``power_mw``, partition
     - 57.56 mW
     - 23.19 mW
     - 30 mW
   * - ``macro_power_mw``, partition (eight delay-line macros)
     - 46.9 mW
     - 12.53 mW
     -
   * - One delay-line macro
     - 5.86 mW
     - 1.567 mW (own estimate after CTS)
     -
   * - ``clock_power_mw``, ``sequential_``, ``combinational_``, ``leakage_``, partition
     - not kept
     - 2.77, 3.92, 3.97, 1.08 mW
     -
   * - ``power_mw``, tile
     - 253.7 mW
     - 108.04 mW
     - 135 mW
   * - ``macro_power_mw``, tile (partitions and focus macros)
     - not kept
     - 102.25 mW
     -
   * - One focus macro (Liberty, without the 3.0 mW added)
     - not kept
     - 0.160 mW
     -
   * - ``clock_power_mw``, ``sequential_``, ``combinational_``, ``leakage_``, top
     - not kept
     - 1.31, 2.36, 2.12, 0.43 mW
     -

Release 1.0.1's split into parts was in its sign-off reports, which were
not kept with its record. The own estimates (``make power-estimates``) gave
21.18 mW for the partition after placement and 23.48 mW after the clock
tree, and 98.68 and 108.95 mW for the tile (top alone 4.97 and 6.02 mW,
focus macros 0.48 mW plus 9.0 mW added). The plan expected about 25 and
115 mW, so both gaps are under 10%.

Timing, clock and size
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.0.1 (run 17)
     - Release 1.1 (run 19)
   * - Partition setup / hold, func, sign-off
     - +19.9 / +8.7 ps
     - +30.2 / +9.5 ps
   * - Partition setup / hold, shift, sign-off
     - +4508 / +8.7 ps
     - +4525 / +9.5 ps
   * - Partition clock skew, port skew, clock slew (TT), sign-off
     - 18.7, 9.3, 28.7 ps
     - 24.5, 12.0, 30.8 ps
   * - Tile setup / hold, func, sign-off
     - +53.6 / +9.0 ps
     - +57.4 / +5.1 ps
   * - Tile setup / hold, shift, sign-off
     - not kept
     - +4589 / +5.1 ps
   * - Tile clock skew, port skew, clock slew (TT), sign-off
     - 48.6 ps skew
     - 39.5, 15.3, 38.7 ps
   * - Top register skew at SS (flow's clock report)
     - 46.8 ps
     - 37.2 ps
   * - IR drop at sign-off, partition / tile
     - 1.79% / 0.51%
     - 0.54% / 0.45%
   * - Flat IR drop, own check (tile flat / top's share)
     - not kept
     - 0.93% / 0.58%
   * - Flat timing, setup SS / hold FF
     - +13.7 / +9.1 ps
     - +18.4 / +5.9 ps
   * - Partition cells, synthesis / placed without taps
     - 29,220 / 32,783
     - 30,598 / 34,628
   * - Top cells, synthesis / placed without taps
     - 9,221 / 16,489
     - 9,157 / 16,925
   * - SLVT share, partition / top (flow)
     - 10.0% / 10.6%
     - 10.0% / 10.3%
   * - Utilization, partition / tile (sign-off)
     - not kept
     - 62.2% / 50.4%

The top's share of ``fe_data`` is 466.7 to 469.4 ps of its 485 ps in the
four placements (flat-timing summary). The top's register skew at sign-off
fell from 48.6 to 39.5 ps against the partition's 24.5 ps; it is not yet at
the partition's, and the latest registers are still those behind the
configuration entry's and the focus buffers' gates. The tile's hold slack
fell from +9.9 (run 18) to +5.1 ps, on a path between two focus buffer
slots; it stays inside the 8 ps hold uncertainty that the SDC carries.

The top's skew was read per clock driver on the routed tile (SS, extracted
wires). The earliest registers, at 265 to 268 ps, hang on plain leaves near
the link logic and the fan-out groups; the latest, at 295 to 301 ps, are the
focus buffer slots, eight flops behind each slot's clock gate and the tree's
buffer after it. A trial moved every register clock gate whose registers
came more than 8 ps after the mean one level up the tree, while that
brought them nearer (38 moves on 86 gates). Those registers then captured
earlier, and after the repairs at global route setup was at -24.2 ps, under
the route stage's floor of -10 ps, so the trial stopped there and was not
kept.

A second look, at the route stage's threshold trim on the same database
(after detailed routing, before the routed repair), found the register
mean at 292.5 ps with a window of 8 ps either side. After the trim, five
leaves on RVT, the slowest threshold, stood at 181 to 250 ps; their loads
are clock gates alone (one to six each), which the trim counts as
registers, so they enter its mean. Sixteen register clock gates stood at
297 to 314 ps, several of them still on RVT. The trim also counts a buffer
under a gate as a leaf, so its leaf pass can slow registers that its gate
pass has just made faster; that reading was not tested further. The routed repair then moves the arrivals
again (mean 281.9 ps at the end).

Worst paths
-----------

Partition (``python3 runs/worst_paths.py build/signoff/mbf_part``):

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
     - ``g_slice[2].u_slice.u_line_west.g_element[1].u_engine.rate[3]$_DFF_P_``
     - ``g_slice[2].u_slice.u_line_west.g_element[1].u_engine.delay[8]$_DFF_P_``
     - +30.2
     - 22
   * - func
     - setup SS
     - ``g_slice[1].u_slice.control_active[3]$_DFFE_PP_``
     - ``g_slice[1].u_slice.u_line_east.g_element[0].u_accumulator.value[1]$_DFF_P_``
     - +30.6
     - 19
   * - func
     - setup SS
     - ``g_slice[1].u_slice.control_active[3]$_DFFE_PP_``
     - ``g_slice[1].u_slice.u_line_east.g_element[0].u_accumulator.value[8]$_DFF_P_``
     - +30.7
     - 19
   * - func
     - hold FF
     - ``g_slice[0].u_slice.u_line_east.g_element[0].u_engine.phase[0]$_DFF_P_``
     - ``g_slice[0].u_slice.u_line_east.g_element[2].u_prefetch.sample_queue[0]$_DFF_P_``
     - +9.5
     - 1
   * - func
     - hold FF
     - ``g_slice[0].u_slice.control_active[0]$_DFFE_PP_``
     - ``g_slice[0].u_slice.u_line_east.g_element[4].u_accumulator.value[0]$_DFF_P_``
     - +9.8
     - 1
   * - func
     - hold FF
     - ``g_slice[1].u_slice.u_tree.quads_q[2][1]$_DFF_P_``
     - ``g_slice[1].u_slice.u_line_east.g_element[0].u_accumulator.value[1]$_DFF_P_``
     - +9.8
     - 1
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[2].u_slice.u_line_west.u_macro.u_regfile``
     - +4524.6
     - 9
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[3].u_slice.u_line_west.u_macro.u_regfile``
     - +4533.7
     - 9
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[3].u_slice.u_line_east.u_macro.u_regfile``
     - +4534.7
     - 9
   * - shift
     - hold FF
     - ``g_slice[0].u_slice.u_line_east.g_element[0].u_engine.phase[0]$_DFF_P_``
     - ``g_slice[0].u_slice.u_line_east.g_element[2].u_prefetch.sample_queue[0]$_DFF_P_``
     - +9.5
     - 1
   * - shift
     - hold FF
     - ``g_slice[0].u_slice.control_active[0]$_DFFE_PP_``
     - ``g_slice[0].u_slice.u_line_east.g_element[4].u_accumulator.value[0]$_DFF_P_``
     - +9.8
     - 1
   * - shift
     - hold FF
     - ``g_slice[1].u_slice.u_tree.quads_q[2][1]$_DFF_P_``
     - ``g_slice[1].u_slice.u_line_east.g_element[0].u_accumulator.value[1]$_DFF_P_``
     - +9.8
     - 1

Tile (``python3 runs/worst_paths.py build/signoff/mbf_tile``):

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
     - ``dl_data[5]``
     - ``u_dl_rx.symbol_q[5]$_DFF_P_``
     - +57.4
     - 4
   * - func
     - setup SS
     - ``dl_data[1]``
     - ``u_dl_rx.symbol_q[1]$_DFF_P_``
     - +58.2
     - 4
   * - func
     - setup SS
     - ``dl_data[2]``
     - ``u_dl_rx.symbol_q[2]$_DFF_P_``
     - +58.6
     - 4
   * - func
     - hold FF
     - ``u_focus_table.buffer_slot[20].value_q[5]$_DFF_P_``
     - ``u_focus_table.buffer_slot[22].value_q[5]$_DFF_P_``
     - +5.1
     - 1
   * - func
     - hold FF
     - ``u_cic0.lane[0].comb1_q[5]$_DFF_P_``
     - ``u_cic0.lane[0].comb1_q[4]$_DFF_P_``
     - +10.1
     - 1
   * - func
     - hold FF
     - ``u_focus_table.buffer_slot[14].value_q[2]$_DFF_P_``
     - ``u_focus_table.buffer_slot[15].value_q[1]$_DFF_P_``
     - +10.9
     - 1
   * - shift
     - setup SS
     - ``u_cic3.lane[0].integrator2_a_q[22]$_DFF_P_``
     - ``scan_out[19]``
     - +4589.2
     - 6
   * - shift
     - setup SS
     - ``rst_n``
     - ``u_framer.ul_data[17]$_SDFF_PP0_``
     - +4614.0
     - 7
   * - shift
     - setup SS
     - ``u_part1``
     - ``scan_out[7]``
     - +4631.5
     - 9
   * - shift
     - hold FF
     - ``u_focus_table.buffer_slot[20].value_q[5]$_DFF_P_``
     - ``u_focus_table.buffer_slot[22].value_q[5]$_DFF_P_``
     - +5.1
     - 1
   * - shift
     - hold FF
     - ``u_cic0.lane[0].comb1_q[5]$_DFF_P_``
     - ``u_cic0.lane[0].comb1_q[4]$_DFF_P_``
     - +10.1
     - 1
   * - shift
     - hold FF
     - ``u_focus_table.buffer_slot[14].value_q[2]$_DFF_P_``
     - ``u_focus_table.buffer_slot[15].value_q[1]$_DFF_P_``
     - +10.9
     - 1

What stays open
---------------

* The partition's utilization at freeze (55.3% against 54%), a miss of the
  own targets check, for the reason above.
* The top's register skew (39.5 ps) is nearer the partition's (24.5 ps)
  but not at it. Its limit is the focus buffer slots behind their gates,
  whose late clock the setup paths into them use; moving those gates up the
  tree cost 24 ps of setup (above). Run 21 took it to 32.1 ps by a fix of
  the clock trim.
* The routed repair does not see the scan-enable nets; only sign-off
  judges their slew after detailed routing.
