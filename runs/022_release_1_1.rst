Run 22: release 1.1 from a clean checkout of 328b6d0
====================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
328b6d0, with ``build`` linked to an empty folder: both levels rebuilt from
the sources, ``signoff`` on both configurations with the release bars, the
own checks and the flat IR check's failing case, in about an hour.

::

   signoff run signoff/mbf_part.toml -j 6 --release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/mbf_tile.toml -j 6 --release
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS part: 4 chains
   SCAN SHIFT PASS tile: 20 chains
   XPROP PASS
   TARGETS FAIL: 1 of 12 rows missed
     partition utilization at freeze  54%  55.3%  FAIL
   FLAT TIMING PASS
   FLAT IR PASS
   flat IR check failed as expected
   make: *** [Makefile:264: signoff] Error 1

Every sign-off figure equals those of runs 19 (partition) and 21 (tile):
power 23.19 and 108.03 mW, setup +30.2 and +63.5 ps, hold +9.5 and
+10.1 ps, clock skew 24.5 and 32.1 ps, IR drop 0.54% and 0.46%. The worst
three paths per configuration and mode, from ``python3 runs/worst_paths.py``
on this run's folders, are the tables in the records of runs 19 and 21.

``make signoff`` ends with an error for one reason: the own targets check
misses the partition's utilization at freeze (55.3% against 54%), which
stays listed. Nothing else failed or went unrun.
