Run 15: release run, make signoff from a clean checkout
=======================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
7a9a8ca with an empty build folder (a link to a folder under /var/cache):
both frozen levels rebuilt to GDS, the dead-element mask ECO on them, the
hand-off views and flat timing before and after the ECO, the sign-off
command with the release bars on all four configurations (the partitions
side by side, then the tiles), and the project's own checks before and
after the ECO. It took 109 minutes at four threads a layout session and six a
sign-off run.

The frozen partition's and tile's DEFs and the changed partition's DEF came
out byte for byte the same as those of runs 11 to 14.

::

   SIGNOFF PASS mbf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbf_part-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mbf_tile-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SCAN SHIFT PASS part: 4 chains
   SCAN SHIFT PASS tile: 20 chains
   XPROP PASS
   TARGETS PASS: 12 rows
     func u_part1/fe_data[59]: the top takes 485.2 ps of its 485 ps
   FLAT TIMING FAIL
   FLAT IR PASS
   flat IR check failed as expected
   FROZEN PASS
   TARGETS PASS: 15 rows
   FLAT TIMING PASS
   FLAT IR PASS
   make: *** [Makefile:266: signoff] Error 1

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``mbf_part``
     - ``mbf_tile``
     - ``mbf_part-eco``
     - ``mbf_tile-eco``
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - Setup slack at SS, func
     - +19.9 ps
     - +53.6 ps
     - +19.5 ps
     - +53.6 ps
   * - Hold slack at FF
     - +8.7 ps
     - +9.0 ps
     - +6.7 ps
     - +9.0 ps
   * - Power on the workload
     - 57.6 mW
     - 253.7 mW
     - 57.7 mW
     - 254.4 mW
   * - Record check (figures within 2% of runs 11 to 14)
     - 18 of 18
     - 18 of 18
     - 18 of 18
     - 18 of 18
   * - Frozen check
     - 
     - 
     - 3 of 3
     - 4 of 4

Every sign-off run passed with the release bars (``--release``), and so did
every own check but one: the frozen tile's flat timing, where the top takes
485.2 ps of the 485 ps ``fe_data`` budget of ``u_part1`` (flat slack of that
path +175 ps). ``make signoff`` therefore ends with a failure, as the
Makefile's collected status requires. After the ECO the same path takes
484.2 ps and the check passes. The flat IR check's failing case (the tile
fed at its strap ends) failed as it must.

Commit 7a9a8ca is the release commit. The commits after it change run
records and documents only.
