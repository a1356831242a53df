Run 8: tile with scan arcs and front-end pin buffers
====================================================

The tile was rebuilt from commit f330821 on the partition of run 7: timing
views that keep the scan arcs, and the partitions 3.24 um lower, with a
BUFx4f for each ``fe_data`` pin on the strip's top row and a pair of M6 straps
offset into the strip (the first try left the strip's rails cut off from the
mesh, because the buffers sat between rows until detailed placement).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 7
     - Run 8
   * - Tile setup / hold, func, flow's routed report
     - +28.6 / +10.5 ps
     - +32.8 / +10.7 ps
   * - Flat setup at SS / hold at FF, func
     - +21.9 / +9.8 ps
     - +21.9 / +9.8 ps
   * - ``fe_data`` path in the top, worst, budget 485 ps
     - 449.2 ps
     - 487.4 ps
   * - Clock at SS: register mean, skew
     - 298.5, 35.1 ps
     - 305.9, 48.4 ps
   * - Cells without taps, SLVT
     - 17,841, 7.1%
     - 18,625, 7.5%
   * - Sign-off crossings, constrained, electrical
     - FAIL
     - PASS
   * - Sign-off IR drop, worst node
     - 6.49% VDD, 6.71% VSS
     - 6.62% VDD, 6.27% VSS

Excerpt of the report (``signoff run signoff/mbf_tile.toml -j 12 --record``):

::

   PASS  drc          3 of 3 items passed, 2738 s
   PASS  electrical   13 of 13 items passed, 2908 s
   PASS  slack        36 of 36 items passed, 2910 s
   FAIL  ir           0 of 2 items passed, 3260 s
           fail drop/VDD: 6.6179 % (at most 1), 46.3 mV at u_part0 (84.006, 126.587)
           fail drop/VSS: 6.2674 % (at most 1), 43.9 mV at u_part0 (84.006, 126.203)
   PASS  clocks       10 of 10 items passed, 3610 s
   PASS  constrained  19 of 19 items passed, 3610 s

The IR drop is still reported at one node in the middle of each partition,
which the check charges with the partition's 67.2 mW. Among the top's own
cells the worst drop rose from 4.4 mV to 11.8 mV on VDD (1.68%) and from
3.7 mV to 14.4 mV on VSS (2.06%), in the new strip above partition 3. The
strip's rails reach the mesh through a single M6 pair, which is too little.
Both items stand in the pending list. The sign-off run ends:

::

   SIGNOFF FAIL mbf_tile (not signed off): 28 passed; failed: ir; not
   applicable: frozen, antenna, rebuilt, faults, record

Its setup slack is +35.7 ps at SS and hold +10.3 ps at FF in func. The
project's own checks then pass scan shift through all 20 chains, the
four-state fill run and the targets, and fail flat timing on one bit:
``u_part1/fe_data[27]`` takes 487.4 ps of its 485 ps budget in the top,
because some pin buffers were pushed east past taps and earlier buffers.
Flat setup slack stays +21.9 ps, since the partition's input path has room,
but the budget is the partitions' contract and the item is pending.
