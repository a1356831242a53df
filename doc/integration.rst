Integration notes
=================

The tile ``mbf_tile`` is delivered as a hard block with its layout, netlist,
timing views and constraints. The chip places nine copies under the element
array, in R0, with the north edge towards the front end and the south edge
towards the cable serializer.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``.
The tile's views are the chip's; the partition's are there so that the tile
can be rebuilt or re-timed flat. Release 1.2 has a base and a changed tile.
The base (both levels with spare cells) is in ``build/handoff/mbf_part`` and
``build/handoff/mbf_tile``. The changed tile, the base after the metal-only
change that adds the frame sequence bit, is written by ``make eco-handoff``
into ``build/handoff/eco/mbf_tile``, and its flat timing by ``make
eco-flat-timing``. Its partition is the base partition. The changed tile is
the one that the chip takes.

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
about 278 ps at SS and 172 ps at FF (run 23), and its Liberty view
carries it. The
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
chains 16 to 19 through the top. The chains are balanced within each level:
825 or 826 flops in a top chain, and 1,526 or 1,527 in a partition chain
(release 1.1, with the write buffers).

Partition budgets and flat timing
---------------------------------

Each partition port has a budget of the 941 ps cycle for the top's side,
the same in all four placements; the partition is signed off with the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Top's budget
     - Top's worst share in release 1.1 (run 23)
   * - ``fe_data``
     - 485 ps
     - 469.1 ps (``u_part3/fe_data[4]``); 465.5 to 469.1 ps in the four
       placements
   * - ``prm_*``
     - 424 ps
     - 268.0 ps (``u_part3``)
   * - ``fe_phase``
     - 424 ps
     - 243.2 ps (``u_part0``)
   * - ``rst_n``
     - 424 ps
     - 202.4 ps (``u_part1``)
   * - ``sum_*`` (output)
     - 424 ps
     - 184.4 ps (``u_part1``)

Timed flat, with both netlists and their own parasitics, the tile has
+18.6 ps of setup slack at SS and +3.6 ps of hold slack at FF in func
(run 23). Release 1.0.1's top exceeded the ``fe_data`` budget of
``u_part1`` by 0.2 ps; release 1.1's top keeps at least 15.9 ps of it.
The tile's own worst hold paths run from ``fe_data`` ports into
``u_part3`` (+1.7 ps at sign-off, after the 8 ps hold uncertainty). They
are timed with ``fe_data`` changing no earlier than the clock edge at the
tile's pins (minimum input delay 0 from the mean register clock arrival),
which the chip's front-end interface must keep.

Power
-----

The tile's supply pins are its M9 straps (VDD and VSS), which the chip must
feed along their length from its bump layer. Fed at the two ends of each
strap alone, the top's drop exceeds its share (see the plan's power section).
The static IR-drop limit of 3% per rail is shared as 1% in the tile's top
level and 2% inside each partition. Fed along the straps, the sign-off
analysis gives 0.37% for the tile and 0.48% inside a partition, and the
flat analysis of the whole tile 0.88%, of which 0.41% is the top's share
(run 23). These figures charge each delay-line macro with its Liberty power
alone (about 1.6 mW at the workload, since release 1.1 clocks each port only
when it is used) and each focus macro with its Liberty power plus 3.0 mW.
The tile draws 106.6 mW on the workload, 22.8 mW in each partition
(run 23).

The macros have a typical timing and power view only, so every figure that
rests on them is an estimate: slack of paths that start or end at a macro,
power and IR drop.

Dead-element mask
-----------------

From the dead-element mask change on, each partition holds a 64-bit mask of
its elements, written by a forward packet (downlink type 4) with entry
address 0 (see the interface specification, section Dead-element mask). To
mask elements in a running system:

#. After reset every element is live. Send one forward packet to each
   partition whose mask is not zero: the control symbol 0x40 + p for
   partition p, a data symbol 0x00 for entry address 0, then eight data
   symbols with mask bits 7 to 0, 15 to 8, and so on up to 63 to 56 (bit e
   masks element e of the partition, that is ``fe_data`` bit 64p + e of the
   tile), then four data symbols of any value.
#. Leave at least one idle symbol between two forward packets: a packet that
   ends while an earlier entry still waits is dropped.
#. Send the line start. A mask whose forward packet ended before the
   line-start symbol takes effect at that line's commit, 23 or 24 cycles
   after the symbol, and holds for the whole line. One that ends up to 18
   cycles after the symbol still does (its entry waits for the burst and
   reaches the partition by cycle 21). Later ones wait for the next line.
#. To clear the mask, write zeros the same way. A reset clears every mask.

The chip's test program can check a mask on the uplink: a subarray whose
elements are all masked gives sample words of value 0.


Spare cells and metal-only changes
----------------------------------

Both levels carry groups of 16 spare cells in their base layers (the plan's
section Spare cells gives the group and the placement rule). The groups are
named ``spare_<group>_<cell>``, with the cells ``inv0``, ``inv1``, ``buf``,
``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``, ``xnor2``, ``ao21``,
``aoi22``, ``oai22``, ``flop0``, ``flop1``, ``tielo`` and ``tiehi``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Groups
     - Places
   * - ``mbf_part``
     - 26 groups, 416 cells, 53.45 um2
     - A 7 x 3 grid (``r0c00`` to ``r2c06``), one group beside the
       front-end pins of each slice (``fe0`` to ``fe3``) and one at the
       south pins (``south``).
   * - ``mbf_tile``
     - 42 groups, 672 cells, 86.34 um2
     - A grid of two rows over the band (``r0c00`` to ``r1c10``), one group
       in the pin-buffer strip above each partition's front-end pins
       (``fe0`` to ``fe3``), one at the link pins (``link``), and groups
       where the strip and the macros' edges are out of the grid's reach
       (``fillNN``).

Logic spares have their inputs on the group's tie-low cell and their
outputs open, and are fixed and ``dont_touch``. The spare flops are scan
flops on the free-running clock tree, in the scan chains, with D tied low.
Each level's spare report (``make spare-report``) gives the count, area and
leakage, and ``make spare-check`` lists every group and each spare flop's
clock driver.

A metal-only change is made on the routed base by a script of its own,
which wires spare cells from nets that it finds through the registers that
own them and routes only the nets whose pins changed. Its sign-off
configuration freezes the base layers, ports, pins, pin order, outline and
clock tree, and proves the result equal to the new RTL's synthesis (plan,
section Metal-only changes). The frame sequence bit of release 1.2 used one
spare flop and five gates (XOR2, XNOR2, NAND2, NOR2, AND2) of the tile's
group ``r0c05``, the group nearest to the uplink registers, and bit 16's own
register, whose D was tied low in the base. Eleven nets were routed again.
``make eco-tile`` writes the list of spares used and nets routed again to
``build/eco/mbf_tile/reports/eco.txt``.
