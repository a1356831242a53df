Run 3: partition clock tree, corners and macro clock pins
=========================================================

The first clock tree of the partition (run 3a) left hold at -173.8 ps
(TNS -19,644 ps), and hold repair stopped at its cap after 6,771 buffers.
The session had read the SS libraries as the late and the FF libraries as
the early view of one corner, so hold compared an FF launch with an SS
capture clock. Common-path credit covers only the shared trunk, so every
path with a leaf of its own failed by tens of picoseconds. Sign-off times
each corner alone. Every session now defines two corners, SS and FF, each
with its own libraries, and checks setup and hold at both.

With that fix (run 3b) hold closed with 527 buffers, setup at +16.4 ps, but
the delay-line macros' clock pins, hung on the nearest leaf net, arrived at
248 ps against 178 ps at the registers: sixteen pins of 25 fF slowed the leaf
buffer. Each macro now gets its own BUFx12f on the net that feeds the nearest
register leaf, which puts the macro pins within 10 ps of the register mean.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Setup SS
     - Hold FF
     - Hold buffers
   * - 3a, one corner with two libraries
     - +0.3 ps
     - -173.8 ps
     - 6,771 (stopped)
   * - 3b, two corners, macro pins on a leaf net
     - +16.4 ps
     - +6.4 ps
     - 527
   * - 3c, macro pins on their own buffer, routed
     - +6.8 ps
     - +8.4 ps
     -

Run 3c took the partition from synthesis to GDS in 3 minutes 7 seconds:
global-route overflow 0 (387 tracks of first-pass overflow), router
violations 0, antenna violations 0 (the kit has no antenna rules).
