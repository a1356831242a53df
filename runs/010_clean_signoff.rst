Run 10: make signoff from a clean checkout
==========================================

``make signoff`` ran in a fresh clone of commit ca55472 with an empty build
folder: both levels rebuilt to GDS, hand-off views, flat timing, a sign-off
run of each level, the project's own checks and the flat IR check's failing
case. It took 98 minutes at four threads a layout session.

Both levels' final DEFs came out byte for byte the same as those of runs 7
and 9, and every sign-off figure of both levels equals theirs except the
simulator's run time. The verdicts are the same:

::

   SIGNOFF PASS mbf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   OPEN  ir           0 of 2 items passed, 3390 s
   SIGNOFF OPEN mbf_tile (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS tile: 20 chains
   XPROP PASS
   TARGETS PASS: 12 rows
   FLAT TIMING PASS
   FLAT IR PASS
   flat IR check failed as expected

The tile counts 29 passed checks here against 28 in run 9, because run 9
was started with ``--record`` and the record check is not applicable there.
