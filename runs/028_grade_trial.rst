Run 28: the 1.2 GHz grade, trial at 833 ps judged at placement
==============================================================

Both levels were synthesized and placed at 833 ps on release 1.2's RTL with
the frame sequence bit in the framer (commits e8a03e5 and e37bb56), the
partition's port budgets set again (460/345 ps for ``prm_*``, ``fe_phase``
and ``rst_n``, 424/381 ps for ``sum_*``) and release 1.2's floorplan,
spares, scan and clock flow. Each synthesis trial ran in a scratch copy of
the tree with one setting changed, through placement, and the chosen one
through routing.

Release 1.2 at 833 ps
---------------------

Release 1.2's own databases (run 26's build), timed by the flow's report at
833 ps with the new constraints, before any change:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Placed (ideal clock)
     - Routed (extracted)
   * - mbf_part
     - -64.0 ps
     - -122.9 ps
   * - mbf_tile
     - -30.3 ps
     - -69.0 ps (``u_cic1`` sample registers)

Placement to routing took 59 ps from the partition and 39 ps from the top,
so a placed figure has to leave that much.

Synthesis at 833 ps
-------------------

Partition trials, with utilization at freeze counted as the targets check
counts it (synthesized cells and taps over the core of 11,630.6 um2):

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 26

   * - Synthesis
     - Cells
     - Area um2
     - At freeze
     - Placed setup
     - After routing (flow)
   * - release 1.2 at 941 ps (high effort, area first)
     - 29,201
     - 6,228.4
     - 54.3%
     -
     -
   * - high effort, area first
     - 30,128
     - 6,321.0
     - 55.1%
     - +25.2 ps
     - setup +0.6, hold +7.3 ps
   * - high effort, balanced
     - 30,740
     -
     - 55.6%
     - +38.8 ps, SLVT 16.3%
     - not built
   * - high effort, speed
     - 34,031
     -
     - 58.1%
     - +29.3 ps, SLVT 6.2%
     - not built
   * - high effort, area first, 4 tries
     - 30,012
     - 6,311.5
     - 55.0%
     - +30.2 ps
     - not built
   * - highest effort, area first (kept)
     - 29,955
     - 6,307.0
     - 54.98%
     - +22.7 ps
     - setup +2.8, hold +10.2 ps

Only the highest effort stays within the targets check's point of 54%, and
it also came out 2 ps better after routing, so the partition is built with
it. The speed goal bought no placed slack for 3 points of utilization. The
top, at medium effort as before, gave 9,477 cells with the new partition
views (release 1.2: 9,171), placed at +48.9 ps.

The synthesis mixes the three thresholds itself. The placed partition has
12.4% SLVT cells and the placed top 9.1%, against the plan's 20% and the
specification's 35%.

Path classes at placement
-------------------------

``flow/class_report.tcl`` times the plan's classes on a saved database. On
the placed partition and top, at SS, with scan flops, clock gates, OCV and
the 28 ps uncertainty, before the clock tree:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class
     - Release 1.2 short by
     - Placed
     - Routed (flow)
   * - prefetch slice to accumulator value
     - 96 ps
     - +27.2 ps
     - +12.4 ps
   * - ``control_active`` to accumulator value
     - 96 ps
     - +26.5 ps
     - +2.8 ps
   * - accumulator value to the tree's first stage
     - 95 ps
     - +22.7 ps
     - +12.7 ps
   * - tree stage 1 to stage 2
     -
     - +31.2 ps
     - +8.0 ps
   * - top: CIC stages
     - 66 ps
     - +56.8 ps
     - +21.2 ps
   * - top: ``ul_data`` from its register
     - none
     - +48.9 ps
     - +13.8 ps

The routed column is the first routed build of the kept synthesis, before
the link changes of run 29. No class is short at placement, so every class
is within the plan's 5% of the period before the clock tree, and none was
restructured in the RTL. Synthesis at 833 ps closed them by itself: the
accumulator's adders came out faster and the pre-repair estimate improved
from -109.8 ps at 941 ps to -102.2 ps at 833 ps.

Route stage
-----------

The top's first route ended on one wiring fault, a closed ring of wire on a
CIC net after the routed repair::

   Loop u_cic2._1469_ M2 (388.701, 50.409)
   Error: route.tcl, 427 route: 0 router violations, 0 antenna violations, 1 wiring faults, 0 limit misses

The route stage now opens such rings before the wiring check (``wiring left
to mend: 0`` on the next run). It also repairs a slew, capacitance or fanout
miss with ``scan_en`` free in a round of its own, where it only failed
before. Neither build had such a miss, so ``runs/limit_repair_probe.tcl``
gave the repair a bad input: the routed partition with its slew limit
lowered to 150 ps had 1,961 misses, and none after the repair (at 60 ps,
60,483 misses fell to 46).
