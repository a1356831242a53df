Run 23: the top's skew at both corners, the partition at 54% at freeze
======================================================================

Release 1.1 at 328b6d0 (runs 19, 21 and 22) left three items open: the top's
register skew (32.1 ps at sign-off against the partition's 24.5 ps), the
partition's utilization at freeze (55.3% against 54%, so the own targets
check failed and ``make signoff`` ended with an error), and no check of the
scan-enable nets in the flow after the routed repair. This run rebuilt both
levels from the sources with the changes below and signed both off.

Causes and fixes
----------------

**Skew at FF (7bed917, e984e5d).** The clock trim of the route stage chose
thresholds by arrivals at SS alone. A threshold swap moves a cell's delay
about twice as far at SS as at FF, while wires move alike at both, so a
branch balanced at SS stays off at FF: on run 21's tile the flow read
18.0 ps of register skew at SS and 29.9 ps at FF, and sign-off's 32.1 ps lies
near the FF figure. Read per leaf on that tile, the earliest registers at FF
(-17 ps from the mean) hung on ``u_cic1``'s gated leaves, which the trim
had slowed to a low threshold for SS (-7 ps there), and the latest (+11 to
+13 ps) on focus buffer slots and ``u_fanout3``'s gated branch; a focus
slot's clock path is on the fastest threshold from the root down. The trim now judges every gate
and leaf at both corners against each corner's mean and keeps the threshold
whose worse deviation is the smallest; a second pass takes the earliest and
latest registers at each corner and keeps the threshold swap above them
that narrows the wider spread, or, where several branches share the
extreme, that draws that corner's arrivals closest to their mean. On run
21's tile the first change alone took the flow's FF skew from 29.9 to
25.7 ps, SS 18.0 to 18.1 ps, setup +58.9 to +61.2 ps (trial build, no
sign-off of it is kept).

**Utilization at freeze (ae11979, 9cc237b).** With the write buffers the
partition's synthesized netlist filled 55.3% of release 1.0.1's outline.
Synthesis trials on the same sources, counted as the targets check counts
(cells and taps over the core):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Synthesis
     - Cells
     - At freeze
     - Flow after routing (partition)
   * - medium effort, balanced (until now)
     - 30,606
     - 55.3%
     - setup +18.4, hold +9.7 ps, skew 24.2 ps SS
   * - medium effort, area first
     - 30,327
     - 55.2%
     - not built
   * - high effort, balanced
     - 28,953
     - 54.2%
     - setup +3.7 ps, skew 30.8 ps SS; not kept
   * - high effort, area first (kept)
     - 29,201
     - 54.3%
     - setup +18.6, hold +8.4 ps, skew 27.5 ps SS

The cells counted here include the eight macros. The partition is now
built at high effort with area first; the top stays at medium effort.

**Global route (2858d3a).** The tile, resynthesized against the new
partition's views, came to the route stage at -16.2 ps, under its floor of
-10 ps: the design repair that follows hold repair had buffered the focus
macros' address nets by slew alone (chains of slew buffers of mixed
thresholds) and taken setup from +44.4 to -5.9 ps. Setup is now repaired
once more where it falls under the margin after that repair. The tile's
global route then ended at +50.7 ps; the partition, at +17.8 ps over its
margin of 0, is unchanged by it.

**Limit check after routing (7bed917).** The routed repair times each
mode as it stands, with ``scan_en`` held, so it never judges the
scan-enable nets. The route stage now counts slew, capacitance and fanout
misses with ``scan_en`` free after the repair and fails on any. Both levels
counted none. Its bad input (``runs/limit_guard_probe.tcl`` on the tile of
run 21) puts 400 fF on one scan-enable net::

   as built: held 0 slew misses, guard 0 misses
   bad input: 400 fF on net80
   bad input: held 0 slew misses, guard 13 misses

Trials not kept
---------------

* Register clock gates put on the fastest threshold before the tree was
  built, so that gated and plain branches scale alike from SS to FF (run
  21's tile, first trim change in place): the builder made a deeper tree,
  with 32.0 ps of register skew at SS and 25.4 ps at FF, setup +51.9 and
  hold +8.0 ps in the flow.
* The spread pass alone, without the trim toward the mean (tile on the new
  partition): 10 swaps, then no swap narrowed the spread; 32.2 ps at SS and
  33.8 ps at FF in the flow's clock report.
* The spread pass with both corners' deviations summed as the tie-break:
  3 swaps (FF 32.2 to 31.2 ps of late-arrival spread). A swap that slows a
  branch moves it further at SS than at FF, so the summed deviation rose
  where FF alone would have gained. The kept pass counts only the corner
  with the wider spread.
* The tile's hold margin raised from 2 to 5 ps, after sign-off read +1.7 ps
  (flow only, on c9a192e's sources): the worst hold stayed on the same
  ``fe_data`` paths into ``u_part3`` at +1.6 ps in the flow (+3.1 ps with
  2 ps), flat hold fell to +0.6 ps, the top's share of ``fe_data`` rose to
  469.9 ps and the register skew to 30.1 ps at SS and 31.6 ps at FF. Those
  paths have 15 to 20 ps of their setup budget left, and the repair did not
  add hold delay on them.

What was run
------------

* ``make final-part views-part final-tile views-tile flat-timing handoff``
  on the working tree of e984e5d (both levels from synthesis), then
  ``signoff run signoff/mbf_part.toml -j 6 --record`` (SIGNOFF PASS, about
  11 minutes) and ``signoff run signoff/mbf_tile.toml -j 6 --record``
  (SIGNOFF PASS, about 30 minutes), which wrote ``runs/signoff.csv``
  (c9a192e). Neither ran with the release bars; the release run follows
  (run 24).
* ``make power-estimates``, ``make scan-shift xprop targets flat-check
  flat-ir test-flat-ir`` and ``make doc-images`` on the same build.

Sign-off and own checks
-----------------------

::

   SIGNOFF PASS mbf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS part: 4 chains
   SCAN SHIFT PASS tile: 20 chains
   XPROP PASS
   partition utilization at freeze  54%  54.3%  ok
   TARGETS PASS: 12 rows
   FLAT TIMING PASS
   FLAT IR PASS (fed along every M9 strap: tile flat 0.88%, top's share 0.41%)
   flat IR check failed as expected (fed at the strap ends: top's share 2.08%)

Figures
-------

Sign-off's power is the workload run over its whole length, at TT. Release
1.0.1's figures are those of run 17 as run 19's record keeps them; what it
did not keep or make is marked.

.. list-table::
   :header-rows: 1
   :widths: 37 21 21 21

   * - Figure
     - Release 1.0.1 (run 17)
     - Runs 19 and 21 (328b6d0)
     - Run 23 (c9a192e)
   * - ``power_mw``, partition
     - 57.56 mW
     - 23.19 mW
     - 22.84 mW
   * - ``macro_``, ``clock_``, ``sequential_``, ``combinational_``,
       ``leakage_power_mw``, partition
     - 46.9 mW macros; other parts not kept
     - 12.53, 2.77, 3.92, 3.97, 1.08 mW
     - 12.53, 2.66, 3.89, 3.78, 1.08 mW
   * - ``power_mw``, tile
     - 253.7 mW
     - 108.03 mW
     - 106.61 mW
   * - ``macro_``, ``clock_``, ``sequential_``, ``combinational_``,
       ``leakage_power_mw``, tile
     - not kept
     - 102.25, 1.31, 2.36, 2.12, 0.43 mW
     - 100.86, 1.42, 2.39, 1.95, 0.42 mW
   * - One delay-line macro / one focus macro (own estimate after CTS;
       focus macro by Liberty, without the 3.0 mW added)
     - 5.86 mW / not kept
     - 1.567 / 0.160 mW
     - 1.567 / 0.161 mW
   * - Own power estimates, partition, placed / after CTS
     - not made
     - 21.18 / 23.48 mW
     - 20.92 / 23.14 mW
   * - Own power estimates, tile, placed / after CTS
     - not made
     - 98.68 / 108.95 mW
     - 97.51 / 107.64 mW
   * - Partition setup / hold, func, sign-off
     - +19.9 / +8.7 ps
     - +30.2 / +9.5 ps
     - +22.7 / +8.2 ps
   * - Partition setup / hold, shift, sign-off
     - +4508 / +8.7 ps
     - +4525 / +9.5 ps
     - +4544 / +8.2 ps
   * - Partition clock skew, port skew, clock slew (TT), sign-off
     - 18.7, 9.3, 28.7 ps
     - 24.5, 12.0, 30.8 ps
     - 27.0, 12.0, 29.5 ps
   * - Tile setup / hold, func, sign-off
     - +53.6 / +9.0 ps
     - +63.5 / +10.1 ps
     - +34.8 / +1.7 ps
   * - Tile setup / hold, shift, sign-off
     - not kept
     - +4597 / +10.1 ps
     - +4555 / +1.7 ps
   * - Tile clock skew, port skew, clock slew (TT), sign-off
     - 48.6 ps skew; others not kept
     - 32.1, 8.6, 38.7 ps
     - 28.6, 15.9, 35.4 ps
   * - Tile register skew in the flow's clock report, SS / FF
     - 46.8 ps at SS
     - 18.0 / 29.9 ps
     - 26.5 / 28.1 ps
   * - Flat timing, setup SS / hold FF
     - +13.7 / +9.1 ps
     - +18.4 / +9.7 ps
     - +18.6 / +3.6 ps
   * - Top's share of ``fe_data``, four placements
     - up to 485.2 of 485 ps
     - 465.2 to 467.8 of 485 ps
     - 465.5 to 469.1 of 485 ps
   * - IR drop at sign-off, partition / tile
     - 1.79% / 0.51%
     - 0.54% / 0.46%
     - 0.48% / 0.37%
   * - Flat IR drop, own check (tile flat / top's share)
     - not kept
     - 0.93% / 0.58%
     - 0.88% / 0.41%
   * - Partition cells, synthesis / placed without taps
     - 29,220 / 32,783
     - 30,598 / 34,628
     - 29,193 / 33,421
   * - Top cells, synthesis / placed without taps
     - 9,221 / 16,489
     - 9,157 / 16,879
     - 9,325 / 16,290
   * - Partition utilization at freeze / routed
     - 54% (first freeze) / not kept
     - 55.3% / 62.2%
     - 54.3% / 61.2%
   * - SLVT share, partition / top (flow)
     - 10.0% / 10.6%
     - 10.0% / 10.3%
     - 9.8% / 10.3%

The tile's skew at sign-off (28.6 ps) is now near the partition's
(27.0 ps), from 48.6 ps in release 1.0.1 and 32.1 ps in run 21; the
partition's own skew rose from 24.5 to 27.0 ps with its new netlist. The
top's setup slack fell from +63.5 to +34.8 ps and its hold slack from +10.1
to +1.7 ps; both are after 28 ps of setup and 8 ps of hold uncertainty.
The worst hold paths now run from ``fe_data`` ports into ``u_part3``'s
pins. The tile's routed repair aims at 2 ps of hold, and more hold delay
on ``fe_data`` would come out of the 16 ps left in its 485 ps budget.

What limits the skew: after both passes the latest registers at FF are
those of ``u_fanout2``'s gated branch, behind eight buffers, its gate and
one more buffer, all on the fastest threshold, so no swap makes them earlier, and the pass stops
when no swap above the earliest registers narrows the spread any further.
A threshold swap is the only change that keeps the routing; moving the
branch up the tree would mean a new tree, and run 19's trial of that cost
24 ps of setup at global route.

Worst paths
-----------

Three per configuration, mode and check, from ``python3
runs/worst_paths.py`` on this run's sign-off folders.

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
     - ``g_slice[0].u_slice.u_line_west.g_element[5].u_accumulator.value[1]$_DFF_P_``
     - ``g_slice[0].u_slice.u_tree.quads_q[1][14]$_DFF_P_``
     - +22.7
     - 19
   * - func
     - setup SS
     - ``g_slice[2].u_slice.u_line_east.g_element[4].u_accumulator.value[1]$_DFF_P_``
     - ``g_slice[2].u_slice.u_tree.quads_q[3][14]$_DFF_P_``
     - +27.0
     - 22
   * - func
     - setup SS
     - ``g_slice[1].u_slice.u_line_east.g_element[0].u_accumulator.value[1]$_DFF_P_``
     - ``g_slice[1].u_slice.u_tree.quads_q[2][14]$_DFF_P_``
     - +27.1
     - 20
   * - func
     - hold FF
     - ``g_slice[3].u_slice.u_line_east.g_element[6].u_engine.rate[0]$_DFF_P_``
     - ``g_slice[3].u_slice.u_line_east.g_element[1].u_engine.phase[12]$_DFF_P_``
     - +8.2
     - 1
   * - func
     - hold FF
     - ``g_slice[0].u_slice.u_line_west.g_element[5].u_prefetch.apply_queue[1]$_DFF_P_``
     - ``g_slice[0].u_slice.u_line_west.g_element[4].u_engine.delay[7]$_DFF_P_``
     - +8.8
     - 1
   * - func
     - hold FF
     - ``g_slice[0].u_slice.u_line_east.g_element[4].u_engine.phase[0]$_DFF_P_``
     - ``g_slice[0].u_slice.u_line_east.g_element[0].u_engine.phase[6]$_DFF_P_``
     - +8.8
     - 1
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[2].u_slice.u_line_east.u_macro.u_regfile``
     - +4543.8
     - 8
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[0].u_slice.u_line_west.u_macro.u_write_gate.u_cell``
     - +4544.1
     - 7
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[0].u_slice.u_line_east.u_macro.u_write_gate.u_cell``
     - +4544.5
     - 7
   * - shift
     - hold FF
     - ``g_slice[3].u_slice.u_line_east.g_element[6].u_engine.rate[0]$_DFF_P_``
     - ``g_slice[3].u_slice.u_line_east.g_element[1].u_engine.phase[12]$_DFF_P_``
     - +8.2
     - 1
   * - shift
     - hold FF
     - ``g_slice[0].u_slice.u_line_west.g_element[5].u_prefetch.apply_queue[1]$_DFF_P_``
     - ``g_slice[0].u_slice.u_line_west.g_element[4].u_engine.delay[7]$_DFF_P_``
     - +8.8
     - 1
   * - shift
     - hold FF
     - ``g_slice[0].u_slice.u_line_east.g_element[4].u_engine.phase[0]$_DFF_P_``
     - ``g_slice[0].u_slice.u_line_east.g_element[0].u_engine.phase[6]$_DFF_P_``
     - +8.8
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
     - ``u_dl_rx.packet_q[1]$_SDFFE_PP0P_``
     - ``u_focus_table.u_ram2.u_macro``
     - +34.8
     - 19
   * - func
     - setup SS
     - ``u_config.entry_data[49]$_SDFF_PP0_``
     - ``u_fanout3.prm_data[49]$_DFF_P_``
     - +55.3
     - 16
   * - func
     - setup SS
     - ``u_cic1.stage3_first_q$_DFF_P_``
     - ``u_cic1.lane[1].sample_b_q[14]$_DFF_P_``
     - +57.3
     - 24
   * - func
     - hold FF
     - ``fe_data[205]``
     - ``u_part3``
     - +1.7
     - 1
   * - func
     - hold FF
     - ``fe_data[196]``
     - ``u_part3``
     - +1.8
     - 1
   * - func
     - hold FF
     - ``fe_data[213]``
     - ``u_part3``
     - +1.9
     - 1
   * - shift
     - setup SS
     - ``u_cic0.lane[1].sample_a_q[8]$_DFF_P_``
     - ``scan_out[16]``
     - +4555.2
     - 9
   * - shift
     - setup SS
     - ``u_fanout3.prm_data[41]$_DFF_P_``
     - ``scan_out[19]``
     - +4605.6
     - 7
   * - shift
     - setup SS
     - ``u_part0``
     - ``scan_out[3]``
     - +4607.7
     - 7
   * - shift
     - hold FF
     - ``fe_data[205]``
     - ``u_part3``
     - +1.7
     - 1
   * - shift
     - hold FF
     - ``fe_data[196]``
     - ``u_part3``
     - +1.8
     - 1
   * - shift
     - hold FF
     - ``fe_data[213]``
     - ``u_part3``
     - +1.9
     - 1

What stays open
---------------

* The tile's hold slack at sign-off is +1.7 ps (after the 8 ps hold
  uncertainty), thinner than run 21's +10.1 ps, on ``fe_data`` into
  ``u_part3``.
* The top's skew (28.6 ps) stays 1.6 ps above the partition's (27.0 ps);
  what limits it is above.
* The limit check after routing fails the route stage on a miss; it does
  not repair one.
