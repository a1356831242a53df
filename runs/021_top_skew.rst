Run 21: the top's register skew
===============================

Release 1.1 at 5f0dff4 signed off with 39.5 ps of clock skew in the tile
against 24.5 ps in the partition (runs 19 and 20). The route stage trims the
top's clock by threshold swaps after detailed routing: a register clock gate
whose registers come late takes a faster threshold, and a register leaf
whose registers come early a slower one, against the mean of the register
leaves.

Cause and fix
-------------

Read after the trim on run 19's tile, five leaves on RVT stood at 181 to
250 ps against a mean of 292.5 ps. Their loads are clock gates alone, whose
clock pins the trim took for registers. They pulled the mean down, and the
leaf pass slowed the leaves that feed gates after the gate pass had made
those gates faster, so the gated registers came out late again (the focus
buffer slots at 295 to 301 ps on the routed tile, the earliest registers at
265 ps).

Commit 3b80b26 counts register clock pins alone in the trim's means, and
leaves a leaf that feeds any clock gate out of the leaf pass. Only the
route stage changed. The partition has no register trim and came out with
the same GDS.

What was run
------------

* ``make final-tile views-tile flat-timing handoff`` on 3b80b26 in the
  working tree, then ``signoff run signoff/mbf_tile.toml -j 6 --record``
  against run 19's partition run (the partition's GDS is unchanged), which
  wrote the tile's rows of ``runs/signoff.csv`` (328b6d0).
* ``make scan-shift-tile flat-check flat-ir`` on the same build.

Results
-------

::

   SIGNOFF PASS mbf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS tile: 20 chains
   FLAT TIMING PASS
   FLAT IR PASS

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (tile)
     - Run 19 (5f0dff4)
     - Run 21 (328b6d0)
   * - Clock skew, sign-off
     - 39.5 ps
     - 32.1 ps
   * - Port skew, sign-off
     - 15.3 ps
     - 8.6 ps
   * - Register skew in the flow's clock report, SS / FF
     - 37.2 / 31.4 ps
     - 18.0 / 29.9 ps
   * - Trim's swaps, gates / leaves
     - 51 / 40
     - 35 / 53
   * - Setup, func, SS, sign-off
     - +57.4 ps
     - +63.5 ps
   * - Hold, func, FF, sign-off
     - +5.1 ps
     - +10.1 ps
   * - Setup / hold, shift, sign-off
     - +4589 / +5.1 ps
     - +4597 / +10.1 ps
   * - Flat timing, setup SS / hold FF
     - +18.4 / +5.9 ps
     - +18.4 / +9.7 ps
   * - Top's share of ``fe_data``, four placements
     - 466.7 to 469.4 ps
     - 465.2 to 467.8 ps
   * - ``power_mw``
     - 108.04 mW
     - 108.03 mW
   * - IR drop, sign-off / own flat check (tile, top's share)
     - 0.45% / 0.93%, 0.58%
     - 0.46% / 0.93%, 0.58%
   * - Cells placed without taps, cell area
     - 16,925, 2,509.6 um2
     - 16,879, 2,505.9 um2
   * - SLVT share (flow)
     - 10.3%
     - 10.3%

At SS the flow's register skew (18.0 ps) is now under the partition's
(24.2 ps). Sign-off reads 32.1 ps, and at FF the flow still reads 29.9 ps,
since the trim measures arrivals at SS alone.

Worst paths of the tile (``python3 runs/worst_paths.py
build/signoff/mbf_tile``):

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
     - ``u_cic0.stage2_first_q$_DFF_P_``
     - ``u_cic0.lane[0].comb1_q[23]$_DFF_P_``
     - +63.5
     - 30
   * - func
     - setup SS
     - ``u_cic1.stage3_first_q$_DFF_P_``
     - ``u_cic1.lane[0].sample_b_q[14]$_DFF_P_``
     - +63.8
     - 25
   * - func
     - setup SS
     - ``u_cic1.stage3_first_q$_DFF_P_``
     - ``u_cic1.lane[0].sample_b_q[15]$_DFF_P_``
     - +70.4
     - 25
   * - func
     - hold FF
     - ``u_focus_table.buffer_slot[28].value_q[1]$_DFF_P_``
     - ``u_focus_table.buffer_slot[27].value_q[7]$_DFF_P_``
     - +10.1
     - 1
   * - func
     - hold FF
     - ``u_cic0.lane[0].comb1_q[5]$_DFF_P_``
     - ``u_cic0.lane[0].comb1_q[4]$_DFF_P_``
     - +10.1
     - 1
   * - func
     - hold FF
     - ``u_focus_table.buffer_slot[28].value_q[3]$_DFF_P_``
     - ``u_focus_table.buffer_slot[27].value_q[6]$_DFF_P_``
     - +10.4
     - 1
   * - shift
     - setup SS
     - ``u_cic3.lane[0].integrator2_a_q[22]$_DFF_P_``
     - ``scan_out[19]``
     - +4597.1
     - 6
   * - shift
     - setup SS
     - ``u_part1``
     - ``scan_out[7]``
     - +4624.1
     - 9
   * - shift
     - setup SS
     - ``u_part3``
     - ``scan_out[15]``
     - +4624.8
     - 7
   * - shift
     - hold FF
     - ``u_focus_table.buffer_slot[28].value_q[1]$_DFF_P_``
     - ``u_focus_table.buffer_slot[27].value_q[7]$_DFF_P_``
     - +10.1
     - 1
   * - shift
     - hold FF
     - ``u_cic0.lane[0].comb1_q[5]$_DFF_P_``
     - ``u_cic0.lane[0].comb1_q[4]$_DFF_P_``
     - +10.1
     - 1
   * - shift
     - hold FF
     - ``u_focus_table.buffer_slot[28].value_q[3]$_DFF_P_``
     - ``u_focus_table.buffer_slot[27].value_q[6]$_DFF_P_``
     - +10.4
     - 1

What stays open
---------------

* Sign-off's skew of the tile (32.1 ps) is still above the partition's
  (24.5 ps). The trim judges only SS, and FF keeps 29.9 ps.
