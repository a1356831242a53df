Integration notes
=================

The tile ``mbf_tile`` is delivered as a hard block with its layout, netlist,
timing views and constraints. The chip places nine copies under the element
array, in R0, with the north edge towards the front end and the south edge
towards the cable serializer.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``. The
tile's views are the chip's; the partition's are there so that the tile can
be rebuilt or re-timed flat.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - The tile with the partition's GDS inside it. The SRAM macros are black
       boxes (the kit ships no layout for them) and must be replaced by the
       memory's own layout at chip assembly.
   * - LEF
     - Abstract with pins on their layers and obstructions up to M9.
   * - Liberty
     - Timing views at SS, TT and FF, each written in a session of its own
       from constraints without a driving cell.
   * - Netlist
     - The routed netlist with scan chains and clock trees.
   * - SPEF
     - Parasitics extracted from the routed layout, by corner.
   * - SDC
     - Constraints of the modes ``func`` and ``shift``.

Clock and reset
---------------

``clk`` enters at the centre of the south edge. The tile's insertion delay is
about 306 ps at SS and 189 ps at FF, and its Liberty view carries it. The
chip's tree should balance the tile's clock pin against its other loads with
that latency. ``rst_n`` is synchronous to ``clk`` and is registered at the pin,
so it needs the chip's reset synchronizer ahead of it.

Ports
-----

The chip must drive the tile's inputs and load its outputs within the
budgets of the interface specification. The serializer's retiming takes
612 ps of the cycle on ``dl_data`` and ``ul_data``, so the first and last
registers stand at those pins with no logic between. ``fe_data`` has 425 ps
outside the tile. ``fe_phase`` marks the cycles in which the front end
presents a new vector. Scan chains 4p to 4p + 3 run through partition p and
chains 16 to 19 through the top. The chains are balanced within each level
(1,382 or 1,383 flops in a partition chain, 825 or 826 in a top chain).

Power
-----

The tile's supply pins are its M9 straps (VDD and VSS), which the chip must
feed along their length from its bump layer. Fed at the two ends of each
strap alone, the top's drop exceeds its share (see the plan's power section).
The static IR-drop
limit of 3% per rail is shared as 1% in the tile's top level and 2% inside
each partition. Each ``fakeregfile_64x64`` is taken at 1.2 mW and each
``fakeram_256x128`` at 3.0 mW. These macros have a typical timing view only,
so every timing and power figure that rests on them is an estimate.
