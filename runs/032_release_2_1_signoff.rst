Run 32: release 2.1 sign-off in the working tree
================================================

Release 2.1 keeps release 2.0's RTL, bench, ports, outlines, floorplan,
budgets, limits, spares and Vt rules, and changes the clock structure and
the scan order (plan, sections Clocking and reset and Scan). Both levels
were rebuilt with the flow of commit 359464b and signed off without the
release bars, which renewed ``runs/signoff.csv`` (commit d168843)::

   SIGNOFF PASS mbf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mbf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a run that writes the record. The
figures of the flow below are of the same build, from its own reports.

How the trunk came to be
------------------------

Each trial ran the tile's tree stage on release 2.0's placed top, and the
kept ones went on through routing.

- With every tap net and every gated net given to the builder at once, the
  gated branches were not balanced against the free registers: their means
  spread from 347 to 461 ps at SS. With the gated branches built first, the
  trees below the taps balance against the time behind each gate, and the
  top's registers spread over 67 ps before the trim.
- The first split points stood at the middle pins, not midway between two
  pins. Once fixed, the pins came within 0.6 ps at SS, but the end band
  groups took a delay stage at their node and the middle ones did not,
  which moved the nodes' loads. A head buffer now starts every branch.
- The focus-macro gates were legalized 40 um below their pins, out of the
  band's column regions, and a repair added a buffer on one gate's output
  (19 ps). The gates and the buffers at the macro pins now join the region
  at their pin and are held there. The same hold keeps the partition's
  delay-line gates at their pins, one of which the timing repair had moved
  17 um away.
- Built of cell stages from the spine, the centre macro's lead came out
  25 ps at FF while the two others, whose branches carry about 250 um of
  wire, came out 43 and 45 ps: estimated wires made the long trunk branches
  slower than extracted ones. The centre macro now has a spine of its own
  with its head at the west arm, about the same wire, and each chain's
  length and last size are chosen against both corners' aims. The three
  leads then spread over 7.0 ps at SS and 6.2 ps at FF.
- Placed on setup alone, the ``ul_data`` registers came 22.8 ps early at FF
  and left 0.7 ps of flat hold, and a ``dl_data`` group 6.9 ps late at SS
  lost 2.5 ps of flat hold at SS. The ``ul`` group now weighs hold at FF
  twice its setup at SS, and an input group may not be late at SS.
- A setup margin of 6 ps in every partition repair left the partition at
  +1.7 ps of setup and +0.9 ps of hold in the flow and 5,349.6 um2 of cells,
  against +0.6, +11.3 ps and 5,336.9 um2 without, so it was not kept.

Results against release 2.0
---------------------------

Release 2.0 is run 29 (measured again by the new scripts in run 31). Slack
is the sign-off's worst over its corners; the flow's figures are named.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - Release 2.0
     - Release 2.1
   * - Sign-off
     - SIGNOFF PASS
     - PASS, PASS
     - PASS, PASS
   * - Setup, partition / tile (ps)
     - 0 or more
     - +7.2 / +21.7
     - +6.1 / +32.0
   * - Hold, partition / tile (ps)
     - 0 or more
     - +9.7 / +7.3
     - +10.6 / +6.3
   * - Flat setup / hold (ps, flow)
     - +5 / +5
     - +2.8 / +7.8
     - +0.6 / +5.8
   * - ``fe_data`` left of 485 ps, worst placement (flow)
     - 15 ps
     - 6.6
     - 12.1
   * - Hold buffers on scan inputs, partition / top
     - 75% fewer
     - 859 / 882
     - 91 / 99 (89% fewer at both)
   * - Hold buffers on focus-macro inputs
     - 150
     - 553
     - 134
   * - Hold buffers in the top
     - 900
     - 1,590
     - 288
   * - Hold buffers in the partition
     - report
     - 1,783
     - 994
   * - Partition pins, spread at SS / FF (ps)
     - 4 / 5
     - 30.8 / 32.7
     - 1.6 / 0.9
   * - Partition pins after the top's mean less the latency, SS (ps)
     - 0 or more
     - +7.5 to +38.2
     - +11.1 to +12.7
   * - Focus-macro leads, SS / FF (ps)
     - within 10 at each corner
     - 27.9 to 68.8 / 16.9 to 44.4
     - 48.9 to 56.0 / 31.7 to 37.9
   * - Top register skew without the link registers, SS / FF (ps)
     - 28
     - 33.9 / 35.3
     - 23.8 / 25.6
   * - Top register skew with them, SS / FF (ps)
     - 40
     - 41.9 / 40.1
     - 23.8 / 36.2
   * - Register skew at sign-off, partition / top (ps)
     - partition 12.6
     - 12.6 / 41.9
     - 13.0 / 36.9
   * - Power, partition (mW)
     - 26.03
     - 26.028
     - 26.033
   * - Power, tile (mW)
     - 120.95
     - 120.95
     - 121.24
   * - Cell area, partition / top (um2)
     - 5,347.8 / 2,603.1
     - 5,347.8 / 2,603.1
     - 5,287.5 / 2,491.4
   * - Placed cells, partition / top
     - report
     - 34,760 / 18,309
     - 33,966 / 16,766
   * - Static IR drop, partition / top
     - 2% / 1%
     - 0.54% / 0.47%
     - 0.56% / 0.57%
   * - Flat IR drop, tile / top's share
     - 3% / 1%
     - 1.02% / 0.58%
     - 1.05% / 0.73%
   * - SLVT share, partition / top / whole tile
     - 35%
     - 11.9% / 17.3% / 12.6%
     - 14.0% / 16.6% / 14.3%
   * - Partition utilization at freeze / routed
     - 54% +-1 / report
     - 55.0% / 62.5%
     - 55.0% / 62.0%

Power by group, in mW (sign-off, on the workload):

.. list-table::
   :header-rows: 1

   * - Level
     - Macro
     - Clock
     - Sequential
     - Combinational
     - Leakage
     - Total
   * - ``mbf_part`` 2.0
     - 14.029
     - 3.100
     - 4.487
     - 4.412
     - 1.086
     - 26.028
   * - ``mbf_part`` 2.1
     - 14.029
     - 3.103
     - 4.510
     - 4.392
     - 1.090
     - 26.033
   * - ``mbf_tile`` top 2.0
     - 113.605
     - 2.062
     - 2.820
     - 2.458
     - 0.440
     - 120.945
   * - ``mbf_tile`` top 2.1
     - 113.626
     - 2.535
     - 2.822
     - 2.260
     - 0.444
     - 121.243

Hold buffers by class
---------------------

``flow/hold_classes.py`` on the routed netlists:

.. list-table::
   :header-rows: 1

   * - Class
     - Partition 2.0
     - Partition 2.1
     - Top 2.0
     - Top 2.1
   * - Scan input
     - 859
     - 91
     - 882
     - 99
   * - Focus-macro input
     - 0
     - 0
     - 553
     - 134
   * - Delay-line macro input
     - 93
     - 88
     - 0
     - 0
   * - Other register and port pins
     - 849
     - 834
     - 177
     - 56
   * - Total
     - 1,783
     - 994
     - 1,590
     - 288

The hop report (``flow/scan_hop_report.tcl``) finds 468 hops between leaves
in the partition, 79 of them with buffers, and 246 at the top with 75,
against 3,643 and 2,028 in release 2.0. Shift hold at FF on a scan input is
at least +11.3 ps in the partition and +9.4 ps at the top, inside a leaf in
both; the hops themselves keep +12.4 and +12.3 ps.

Worst paths
-----------

``mbf_part`` (``python3 runs/worst_paths.py build/signoff/mbf_part``), mode
``func``:

.. list-table::
   :header-rows: 1
   :widths: 10 33 33 8 6

   * - Check
     - Start
     - End
     - Slack (ps)
     - Stages
   * - setup SS
     - ``g_slice[0].u_slice.control_active[3]$_DFFE_PP_``
     - ``g_slice[0].u_slice.u_line_west.g_element[4].u_accumulator.value[12]$_DFF_P_``
     - +6.1
     - 22
   * - setup SS
     - ``g_slice[0].u_slice.control_active[3]$_DFFE_PP_``
     - ``g_slice[0].u_slice.u_line_west.g_element[1].u_accumulator.value[12]$_DFF_P_``
     - +6.2
     - 25
   * - setup SS
     - ``g_slice[0].u_slice.control_active[3]$_DFFE_PP_``
     - ``g_slice[0].u_slice.u_line_west.g_element[4].u_accumulator.value[11]$_DFF_P_``
     - +6.5
     - 23
   * - hold FF
     - ``fe_phase``
     - ``g_slice[2].u_slice.u_line_west.u_macro.u_regfile``
     - +10.6
     - 6
   * - hold FF
     - ``g_slice[3].u_slice.u_line_east.u_read_sched.first_read$_SDFF_PP0_``
     - ``g_slice[3].u_slice.u_line_east.u_read_sched.second_read$_SDFF_PP0_``
     - +11.0
     - 1

``mbf_tile`` (``python3 runs/worst_paths.py build/signoff/mbf_tile``), mode
``func``:

.. list-table::
   :header-rows: 1
   :widths: 10 33 33 8 6

   * - Check
     - Start
     - End
     - Slack (ps)
     - Stages
   * - setup SS
     - ``u_cic0.stage1_fresh_q$_DFF_P_``
     - ``u_cic0.lane[1].integrator2_b_q[23]$_DFF_P_``
     - +32.0
     - 29
   * - setup SS
     - ``dl_data[1]``
     - ``u_dl_rx.symbol_q[1]$_DFF_P_``
     - +33.0
     - 2
   * - setup SS
     - ``u_cic0.history_q[0]$_SDFF_PP0_``
     - ``u_cic0.lane[1].integrator1_b_q[23]$_DFF_P_``
     - +33.1
     - 25
   * - hold FF
     - ``u_framer.ul_data[2]$_SDFF_PP0_``
     - ``u_framer.ul_data[4]$_SDFF_PP0_``
     - +9.3
     - 1
   * - hold FF
     - ``u_framer.ul_data[5]$_SDFF_PP0_``
     - ``u_framer.ul_data[9]$_SDFF_PP0_``
     - +9.3
     - 1
   * - hold FF
     - ``u_framer.ul_data[6]$_SDFF_PP0_``
     - ``u_framer.ul_data[0]$_SDFF_PP0_``
     - +9.4
     - 1

The tile's worst hold over all corners, +6.3 ps, lies at another corner than
FF. Release 2.0's worst paths are in run 30's record: the same partition
class led setup there (+7.2 ps).

Missed and open
---------------

- Flat setup is +0.6 ps against +5 ps. The path is the partition's own
  (``control_active`` to an accumulator, 22 stages), which the partition's
  flow meets by 0.6 ps and sign-off by 6.1 ps. Two attempts were made in the
  partition (no margin, 0.6 ps; a 6 ps margin in every repair, 1.7 ps with
  hold at 0.9 ps and more area); neither reached +5 ps.
- The ``fe_data`` budget leaves 12.1 to 13.9 ps in the four placements
  against 15 ps. The partitions now stand within 2 ps of the flat mean,
  so the rest is the top's pin-buffer path (about 48 ps from the port).
- The tile's power is 0.30 mW over release 2.0's, all in the clock
  (+0.47 mW for the trunk's cells and the deeper tree under the taps, less
  0.20 mW of combinational power that the hold buffers took). The
  partition's is 0.005 mW over, within rounding of the figure.
- The partition's skew at sign-off is 13.0 ps against 12.6 ps, its own
  report 13.1 and 11.9 ps at SS and FF against 13.6 and 12.0 ps.
- The top's share of the flat IR drop rose from 0.58% to 0.73%, with its
  worst point in the centre macro's delay chain, whose cells stand together
  in the row under the macro. It stays inside the 1% share.
- The partition pins stand 11 to 13 ps after the top's mean less the
  partition's standalone latency on extracted wires, against the 3 ps that
  the tree stage aims at on estimated ones. In the flat tile the
  partitions' registers and the top's agree within 2 ps, because a
  partition's latency in the tile is some 12 ps under its standalone
  figure.
