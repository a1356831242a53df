Run 25: spare groups in both base layers and the first metal-only change
========================================================================

Both levels were rebuilt from the release 1.1 RTL with spare groups inserted
after the first global placement (``flow/spares.tcl``), and the frame
sequence bit was made on the routed base tile from spare cells
(``eco/eco.tcl``). Sign-off ran on ``mbf_part``, ``mbf_tile`` and the new
configuration ``mbf_tile-eco``, working tree of commit 1d251a2 to 090a8f6
(the scripts of the last differ only in comments). All three gave SIGNOFF
PASS without the release bars, and their figures went into
``runs/signoff.csv`` (commit f163b67). Several faults were found and mended
on the way, and two more were found after these runs. They are listed in the
order met.

Spare placement
---------------

The first tile build spread the link group's 16 cells over 33 x 29 um along
the edge of the link region, and pushed the groups under the column regions
19 um south. The legalizer keeps every cell that is not a member out of a
placement region. A group inside a region now joins the region's group.

The first spare check of the tile found the south-west corner 40.5 um from a
group, against 40 um. The fill loop measured to each group's place, which was
its lower-left corner, while its centre stood 2.3 um east. Groups are now
centred on their places. Keeping a whole 2 um raster step back took the tile
from 39 to 54 groups, since the 40 um grid no longer met the fill loop, so the
grid and the fill both aim 1 um inside the reach. The tile then has 42 groups
(22 grid, 5 banks, 15 for the pin-buffer strip and the focus macros' sides)
and its farthest point is 38.2 um from a group. The partition has 26 groups
(21 grid, 5 banks), farthest point 17.1 um.

Partition clock skew
--------------------

With the spares placed, the partition's register skew rose to 48.7 ps at SS
in the flow and 49.2 ps at sign-off (release 1.1: 27.0 ps). The tree builder
reported a tree skew of 40.1 ps (24.2 ps in release 1.1), with the
write-buffer column gates' registers latest::

   [INFO CTS-0901]  Latency 176.1 - 216.2 ps, skew 40.1 ps, largest slew at a register 45.0 ps

A skew limit of 44 ps, which the builder's report names, left the tree as it
was. The partition now runs the clock trim of the top (gates and leaves at
SS and FF, then the spread): 127 gates and 93 leaves changed threshold, and
the skew came to 19.8 and 21.0 ps in the flow and 21.5 ps at sign-off.

The metal-only change
---------------------

The base netlist keeps bit 16's register (``u_framer.ul_data[16]``), with D
on a tie cell and QN through an inverter to a port buffer, because synthesis
keeps every register of the RTL. The change therefore loads that register
and takes one spare flop for ``seq_q``, where the plan had two spare flops
and a tie-fed port buffer (design review S1 says so).

With the ``link`` group beside the link pins, the word-valid net ran 90 um to
the spare AND gate and back to bit 16's register, 30 um above the pins:
93 ps on that gate, +18.0 ps in the tile and -11.9 ps in flat timing on
``rst_n`` into ``ul_data[16]``. The change now takes the group nearest to the
registers it joins (``r0c05`` in this build). Taking ``rst_n_q`` from the
register's own QN, a scan flop's weak output, added 2 fF there and cost
21.7 ps on ``u_timing_gen.rst_n_q`` to the focus-table gate (tile setup
+47.6 ps, changed tile +25.9 ps). Each source net is now the copy of the
signal within reach that has the most setup slack at its driver
(``u_framer._0129_`` for ``rst_n_q``), and the change costs no setup slack
in the flow.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``mbf_part``
     - ``mbf_tile``
     - ``mbf_tile-eco``
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Power (mW)
     - 22.889
     - 107.201
     - 107.202
   * - Setup / hold, func (ps)
     - +21.1 / +11.6
     - +47.6 / +7.4
     - +25.9 / +7.4
   * - Clock skew (ps)
     - 21.5
     - 34.2
     - 34.2
   * - IR drop
     - 0.60%
     - 0.52%
     - 0.52%
   * - Frozen check
     -
     -
     - base layers, ports, pins, pin order, outline and clock tree: 0
       changes; 0 cells added, resized or moved, 1 removed, 12 nets
       rerouted

The frozen check counts one cell as removed: the tie cell that held bit 16's
D low keeps its place, as the base-layer item shows, but drives nothing after
the change, so the netlist loses it. The twelfth rerouted net is that tie's
net, which was removed.

Found after these runs
----------------------

A release run of f163b67 was started and stopped after its flat timing,
before the sign-off runs, because two own checks of this build failed in the
working tree:

* Flat timing of the base: the top's share of ``u_part0/prm_data[90]`` was
  424.1 ps of its 424 ps. The path ran from ``u_fanout0.prm_data[90]``
  through eight slew buffers (240 ps) that served a scan hop from that flop
  to a spare flop of the pin-buffer strip, 120 um away. Fixed in run 26.
* The four-state run and the bench targets of the changed tile built its
  bench without ``MBF_FRAME_SEQ``, so the base scoreboard judged the new RTL.
  The own checks now pass the description's defines to the simulator.

The tile's clock skew of 34.2 ps was also over release 1.1's 28.6 ps, with
spare flops of the pin-buffer strip latest at FF and TT.
