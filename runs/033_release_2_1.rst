Run 33: release 2.1 from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of d168843,
the release commit, with ``build`` linked to an empty folder. It rebuilt
both levels from the sources, wrote the hand-off views and flat timing,
signed off both levels with the release bars, whose record check compares
the run with ``runs/signoff.csv`` of run 32, and ran every own check::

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

It ended without an error in 56 minutes.

The GDS, DEF and routed netlists of both levels are byte for byte those of
run 32, so every figure of run 32's record holds for the release. The
pictures in ``doc/images`` were drawn from this build by ``make
doc-images``, the trunk's among them.

The CI run of the same day (``.ci/run`` with an empty HOME, on a clone of
c4009d8, whose flow and checks the release commit holds unchanged) passed
in 10 minutes 34 seconds.
