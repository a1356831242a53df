Run 35: sign-off with flat timing at the plan's macro derates
=============================================================

``make signoff`` ran on a fresh clone of d302bfc, with ``build`` linked to
an empty folder. d302bfc moves the partition's constraints on its own cells
(the delay-line macros' 10% derate and the write-buffer hold exception) into
``constraints/mbf_part.cells.sdc``, which the partition's constraints
source and flat timing reads for each partition copy (run 34). The run
rebuilt both levels from the sources, wrote the hand-off views and flat
timing, signed off both levels without the release bars and ran every
own check::

   SIGNOFF PASS mbf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS part: 4 chains
   SCAN SHIFT PASS tile: 20 chains
   XPROP PASS
   TARGETS PASS: 27 rows
   FLAT TIMING PASS
   FLAT IR PASS
   spare check of mbf_part: PASS
   spare check of mbf_tile: PASS
   flat IR check failed as expected

It ended without an error in 127 minutes. A CI run ran beside it for
its first 16 minutes. The record checks of both levels compared the run
with ``runs/signoff.csv`` of run 32 and passed.

The GDS, DEF and routed netlists of both levels are byte for byte those of
run 34, built from 8ccfab6 with release 2.1's constraints and flow, so the
partition's constraints file changes no step's result. The sign-off figures
are those of run 32: setup +6.1 and +32.0 ps, hold +10.6 and +6.3 ps,
26.033 and 121.24 mW, IR drop 0.56% and 0.57%.

Flat timing, mode ``func``, both corners, with every delay-line macro at
10% (``build/flow/mbf_tile/flat/flat.func.metrics``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Paths
     - SS
     - FF
   * - all, setup
     - +0.6
     - +92.1
   * - all, hold
     - +5.8
     - +7.1
   * - launched by a delay-line macro, setup
     - +462.7
     - +510.7
   * - launched by a delay-line macro, hold
     - +142.9
     - +167.5
   * - captured by a delay-line macro, setup
     - +29.4
     - +353.2
   * - captured by a delay-line macro, hold
     - +87.1
     - +20.3

The launched paths read the macros' ``rclk`` to ``rdata_out`` arc at 239.8
ps late and 196.2 ps early, the partition's own 10%. The flat worst setup
path is still the partition's ``control_active`` to an accumulator, at
+0.6 ps against the plan's +5 ps, which stays a listed miss. Link paths,
the partitions' latencies (298.7 to 300.3 ps at SS) and the boundary shares
are those of run 32.
