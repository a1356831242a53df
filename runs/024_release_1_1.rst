Run 24: release 1.1 from a clean checkout of c9a192e
====================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
c9a192e, with ``build`` linked to an empty folder: both levels rebuilt from
the sources, ``signoff`` on both configurations with the release bars, the
own checks and the flat IR check's failing case. It took 46 minutes and
ended with exit status 0.

::

   signoff run signoff/mbf_part.toml -j 6 --release
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/mbf_tile.toml -j 6 --release
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS part: 4 chains
   SCAN SHIFT PASS tile: 20 chains
   XPROP PASS
   partition utilization at freeze  54%  54.3%  ok
   TARGETS PASS: 12 rows
   FLAT TIMING PASS
   FLAT IR PASS
   FLAT IR FAIL
   flat IR check failed as expected

Both GDS files are byte for byte those of run 23, and every sign-off figure
in both ``report.json`` files equals run 23's but the simulator's run time.
The second FLAT IR line is the check's failing case, the tile fed at its
strap ends alone (top's share 1.99% on VDD and 2.08% on VSS).

Power 22.84 and 106.61 mW, setup +22.7 and +34.8 ps, hold +8.2 and
+1.7 ps, clock skew 27.0 and 28.6 ps, IR drop 0.48% and 0.37%; flat IR drop
0.88% for the tile, 0.41% the top's share. The record check compared every
recorded figure with ``runs/signoff.csv`` and passed. The worst three paths
per configuration, mode and check are therefore the tables in run 23's
record.

This is the first release run of release 1.1 in which every own check
passes, so ``make signoff`` ends without an error. Nothing failed or went
unrun.
