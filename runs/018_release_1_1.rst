Run 18: release 1.1, power recovery
===================================

Release 1.1 adds the dead-element mask to the RTL as an ordinary source, a
write buffer per delay-line macro, clock gates on every macro clock pin and
one clock gate per 24-bit field of the top's parameter fan-out (see the
plan's sections on power and clocking, and the design review's rows P1 to
P4). Both levels were rebuilt from RTL on the outlines, pins and floorplan
of release 1.0.1.

What was run
------------

* ``make final-part views-part final-tile views-tile flat-timing`` on
  commit 5cafa1a in the working tree, then ``signoff run
  signoff/mbf_part.toml -j 4 --record`` on that build (no release bars).
* ``make power-part-placed power-part-cts`` on the same build (the tile's
  estimates were not run in this session).
* ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 5cafa1a
  with an empty build folder. Its partition run stopped at once ("holds
  files that signoff did not write"): an earlier start of the same run had
  been stopped and its folder removed while one of its processes still
  wrote there. The tile run therefore had no partition run to lean on.
* After the tile's electrical failure below, commit 349dfd7 gave the tile's
  repair on global routes a 15% slew margin. The tile was rebuilt with it
  (flow figures below) and ``signoff run signoff/mbf_tile.toml --only
  electrical`` ran on it (run 18b). It failed again::

     FAIL  electrical   11 of 13 items passed, 1167 s
       fail slew/func/SS: 40 pins over; worst u_cic1.lane[0].delay2_b_q[15]$_DFF_P_/SE
            0.3509 ns (at most 0.32)

  The margin acts on the design repair, while the weak drivers are
  inserted by the timing repairs after it, so it was taken out again; the
  flow is back at 5cafa1a's.

Sign-off
--------

::

   SIGNOFF PASS mbf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mbf_tile (not signed off): 27 passed; failed: electrical, levels, record;
     not applicable: frozen, antenna, rebuilt, faults
   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 34 pins over; worst u_focus_table.buffer_slot[15].value_q[0]$_DFF_P_/SE
          0.3355 ns (at most 0.32)
   FAIL  levels: mbf_part: no run of its own has judged this GDS
   FAIL  record: power_mw: 15.435, recorded as 253.7; cell_area_um2: 2466.8, recorded as 2381

The partition's line is its run on the working-tree build; the tile's is
the clean-clone run, which took 61 minutes. The tile's ``power_mw`` of
15.4 mW is its top level alone, since no partition run was there to add.
The slew failure is one net: ``net13``, driven by a BUFx2 repair buffer
with 33 scan-enable loads among the focus buffers, the configuration entry
and CIC 0. The router's own timing on the same extraction reports no slew
violation there, so the flow now repairs with a margin.

Own checks of the clean-clone run::

   SCAN SHIFT PASS part: 4 chains
   SCAN SHIFT PASS tile: 20 chains
   XPROP PASS
   TARGETS FAIL: 1 of 12 rows missed
     partition utilization at freeze  54%  55.3%  FAIL
   FLAT TIMING PASS
   FLAT IR: did not run (no partition sign-off folder: instances.tsv missing)
   flat IR check failed as expected

The utilization row is the plan's 54% for the partition at freeze; the
write buffers' 448 flops and 56 gates take it to 55.3%. The flat IR check
could not run, so it counts as failed.

Power
-----

Sign-off's figures are the workload run over its whole length, at TT.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0.1 (run 17)
     - Release 1.1 (run 18)
     - Target
   * - ``power_mw``, partition
     - 57.56 mW
     - 23.17 mW
     - 30 mW
   * - ``macro_power_mw``, partition (eight delay-line macros)
     - 46.9 mW (run 11, the same macros)
     - 12.53 mW
     -
   * - One delay-line macro
     - 5.86 mW
     - 1.567 mW (own estimate after CTS)
     -
   * - ``clock_power_mw``, partition
     - not kept
     - 2.77 mW
     -
   * - ``sequential_power_mw``, partition
     - not kept
     - 3.92 mW
     -
   * - ``combinational_power_mw``, partition
     - not kept
     - 3.96 mW
     -
   * - ``leakage_power_mw``, partition
     - not kept
     - 1.08 mW
     -
   * - ``power_mw``, tile
     - 253.7 mW
     - not measured; the top alone 15.4 mW, so about 108 mW with four
       partitions at 23.17 mW
     - 135 mW

Release 1.0.1's split into parts was in its sign-off report, which was not
kept with the record; only its totals and the macros' 46.9 mW were written
down. The focus macros' power is in the top's 15.4 mW; its split was not
read out in this run.

The own estimate (``make power-part-placed power-part-cts``) gave, for the
partition, 21.18 mW after placement and 23.48 mW after the clock tree:
delay-line macros 12.53, clock 0.69 and 2.91, registers 4.06 and 3.96,
logic 3.89 and 4.06, leakage 1.07 and 1.08 mW. The plan expected about
25 mW, so the gap is under 10% and nothing needed tracing before routing.

Timing, clock and size
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0.1 (run 17)
     - Release 1.1 (run 18)
     - Tile with slew margin (349dfd7, run 18b, flow figures)
   * - Partition setup, func, SS, sign-off
     - +19.9 ps
     - +19.1 ps
     -
   * - Partition hold, func, FF, sign-off
     - +8.7 ps
     - +8.45 ps
     -
   * - Partition setup and hold, shift, sign-off
     - +4508 / +8.7 ps
     - +4548 / +8.45 ps
     -
   * - Partition clock skew, port skew, slew (TT), sign-off
     - 18.7, 9.3, 28.7 ps
     - 24.2, 12.0, 30.5 ps
     -
   * - Partition IR drop, sign-off
     - 1.79%
     - 0.48%
     -
   * - Tile setup, func, SS
     - +53.6 ps (sign-off)
     - +41.4 ps (sign-off)
     - +60.5 ps
   * - Tile hold, func, FF
     - +9.0 ps (sign-off)
     - +9.9 ps (sign-off)
     - +6.8 ps
   * - Top register skew at SS (flow's clock report)
     - 46.8 ps (48.6 at sign-off)
     - 34.4 ps
     - 36.9 ps
   * - Flat timing, setup SS / hold FF
     - +13.7 / +9.1 ps
     - +13.7 / +9.0 ps
     - +13.7 / +6.8 ps
   * - Partition cells, synthesis / placed without taps
     - 29,220 / 32,783
     - 30,598 / 34,526
     -
   * - Top cells, synthesis / placed without taps
     - 9,221 / 16,489
     - 9,200 / 17,385
     - 9,200 / 16,149
   * - SLVT share, partition / top (flow)
     - 10.0% / 10.6%
     - 9.7% / 8.5%
     - 9.7% / 10.2%
   * - Partition utilization (flow)
     - 
     - 62.1% of the core with taps
     -

The top's share of ``u_part1/fe_data`` is 466.0 to 470.7 ps of its 485 ps
in all four placements in run 18 (flat-timing summary), against 485.2 ps in
release 1.0.1: the front-end pin buffers are now BUFx4f in SLVT. The top's
register skew fell from 46.8 to 34.4 ps by a threshold trim of gated
branches on extracted wires, after the routed repair; the latest registers
are still behind the configuration entry's and the focus buffers' gates.
