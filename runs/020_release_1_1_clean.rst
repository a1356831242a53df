Run 20: release 1.1 from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
5f0dff4, with ``build`` linked to an empty folder. It rebuilt both levels
from the sources (about 16 minutes), ran ``signoff`` on both configurations
with the release bars, then the own checks and the flat IR check's failing
case, in about an hour in all.

Sign-off
--------

::

   signoff run signoff/mbf_part.toml -j 6 --release
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/mbf_tile.toml -j 6 --release
   PASS  electrical   13 of 13 items passed, 1099 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of both reports equals run 19's (power 23.19 and 108.04 mW,
setup +30.2 and +57.4 ps, hold +9.5 and +5.1 ps, skew 24.5 and 39.5 ps, IR
drop 0.54% and 0.45%), and the record check compared them with
``runs/signoff.csv``. The worst three paths per configuration and mode, from
``python3 runs/worst_paths.py`` on this run's folders, are the same as the
tables in run 19's record.

Own checks
----------

::

   SCAN SHIFT PASS part: 4 chains
   SCAN SHIFT PASS tile: 20 chains
   XPROP PASS
   TARGETS FAIL: 1 of 12 rows missed
     partition utilization at freeze  54%  55.3%  FAIL
   FLAT TIMING PASS
   FLAT IR PASS
   flat IR check failed as expected
   make: *** [Makefile:264: signoff] Error 1

``make signoff`` therefore ends with an error. The one miss is the
partition's utilization at freeze, which stays listed (see run 19's
record). Nothing else failed or went unrun.
