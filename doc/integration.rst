Integration notes
=================

The tile ``mbf_tile`` is delivered as a hard block with its layout, netlist,
timing views and constraints. The chip places nine copies under the element
array, in R0, with the north edge towards the front end and the south edge
towards the cable serializer.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/mbf_part`` and ``build/handoff/mbf_tile``. The tile's views
are the chip's. The partition's are there so that the tile can be rebuilt or
re-timed flat. In release 2.0 the frame sequence bit is part of the RTL, so
the tile has a single configuration. Release 1.2's views, of its base tile
and of its changed tile, which was the one for the chip, are rebuilt from
its own commit, fd22ebc, where ``make eco-handoff`` writes the changed tile into
``build/handoff/eco/mbf_tile``.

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

``clk`` enters at the centre of the south edge and runs at 1.2 GHz (833 ps)
in operation and at 100 MHz in scan shift. The tile's Liberty view carries
its clock insertion delay. In release 2.1 the top's registers see 299.7 ps
at SS and 188.8 ps at FF on average, and the partitions' registers as much
within 2 ps in the flat tile (runs 32 and 35). The chip's tree should
balance the tile's clock pin against its other loads with that latency.

Inside the tile a trunk drives the four partition clock pins over equal
branches, and the pins arrive together:

.. list-table:: Clock arrival inside the tile, release 2.1 (run 32)
   :header-rows: 1

   * - Point
     - SS (ps)
     - FF (ps)
   * - Partition clock pins ``u_part0`` to ``u_part3``, mean and spread
     - 144.8, 1.6
     - 97.0, 0.9
   * - Top registers, mean
     - 299.7
     - 188.8
   * - ``dl_data`` link registers (9), offset from the mean
     - -8.0
     - -17.5
   * - ``ul_data`` link registers (20), offset from the mean
     - +1.2
     - -11.2

The link registers' offsets are deliberate: each group takes the chain
length that scores best for setup at SS against hold at FF, within 20 ps of
the mean at both corners, and an input group is never late at SS. The
link's 193 ps at the pins count from the mean register arrival, so the chip
sees the tile's link registers at these offsets from the tile's latency. ``rst_n`` is synchronous to ``clk`` and is
registered at the pin, so it needs the chip's reset synchronizer ahead of it.

Ports
-----

The chip must drive the tile's inputs and load its outputs within the
budgets of the interface specification. The serializer's retiming takes
612 ps of the cycle on ``dl_data`` and ``ul_data``, which leaves 193 ps of
the 833 ps cycle inside the tile, so the first and last registers stand at
those pins with no logic between. ``fe_data`` has 425 ps outside the tile.
``fe_phase`` marks the cycles in which the front end presents a new vector.
Scan chains 4p to 4p + 3 run through partition p and chains 16 to 19 through
the top. The chains are balanced within each level.

Delay range
-----------

Every delay of the tile is a whole number of samples, and a sample lasts two
cycles. The delay limits of 32 and 480 samples (interface specification,
section Delay engine) therefore span a different time at each clock grade.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Delay
     - Samples
     - 1.0625 GHz, up to release 1.2
     - 1.2 GHz, release 2.0
   * - Step
     - 1
     - 1.88 ns
     - 1.67 ns
   * - Minimum
     - 32
     - 60 ns
     - 53 ns
   * - Maximum
     - 480
     - 904 ns
     - 800 ns

Focus tables and coarse delays written for the 1.88 ns sample are wrong at
1.2 GHz, and the system must write new ones for the 1.67 ns sample. A delay
beyond the range is clamped without notice. An element whose residual delay
is 850 ns, for example, needed 452 samples at 1.0625 GHz and needs 510 at
1.2 GHz, which the delay engine clamps to 480 samples, 50 ns short. The
latencies stay the same in cycles (interface specification, section
Latencies), so they shrink in time, and coarse delays that assume them must
follow. The 7 cycles from an element's sample to its sum, for example, are
5.8 ns at 1.2 GHz against 6.6 ns.

Partition budgets and flat timing
---------------------------------

Each partition port has a budget of the 833 ps cycle for the top's side, and
the rest, less the 28 ps of setup uncertainty, is the partition's. The
budgets are the same in all four placements, and the plan derives them from
release 1.2's measured shares (section 1.2 GHz speed grade).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - Top's budget
     - Partition's budget
   * - ``fe_data``
     - 485 ps
     - 320 ps
   * - ``prm_*``, ``fe_phase``, ``rst_n``
     - 460 ps
     - 345 ps
   * - ``sum_*`` (output)
     - 424 ps
     - 381 ps

The partition is signed off against these budgets. Flat timing of the tile,
with both netlists and their own parasitics, is the final judge of the
paths across the boundary. Hold on the ``fe_data`` ports is timed with
``fe_data`` changing no earlier than the clock edge at the tile's pins
(minimum input delay 0 from the mean register clock arrival), which the
chip's front-end interface must keep. In release 1.1 the paths from these
ports into ``u_part3`` were the tile's worst hold paths (+1.7 ps at
sign-off, after the 8 ps hold uncertainty).

On the layouts of release 2.1, with the delay-line macros at the plan's
10% as in the partition's own sign-off (run 35, commit d302bfc), the flat
tile meets setup by 0.6 ps at SS, on the partition's own path from
``control_active`` to an accumulator, and hold by 5.8 ps at SS and 7.1 ps
at FF. Paths that a delay-line macro launches meet setup by 462.7 ps at SS
and hold by 142.9 ps at SS and 167.5 ps at FF; paths that one captures
meet setup by 29.4 ps and hold by 20.3 ps at FF. The four partitions'
registers lie within 1.6 ps of each other (298.7 to 300.3 ps at SS), and the worst shares are
472.9 ps of ``fe_data``'s 485 ps, 402.8 ps of ``prm_*``, 371.6 ps of
``fe_phase`` and 309.3 ps of ``sum_*``. The link inputs meet setup by
31.8 ps and the outputs by 11.7 ps, hold by 12.6 and 7.1 ps at FF.

In release 2.0 (run 29) the flat tile meets setup by 2.8 ps at SS, on a
path inside a partition, and hold by 7.8 ps at FF. The worst shares of the
four placements are 478.4 ps of ``fe_data``'s 485 ps, 348.9 ps of the 460 ps
of ``prm_*``, 307.7 ps of ``fe_phase`` and 248.1 ps of the 424 ps of
``sum_*``. The flat tile counts the link's 193 ps from the mean arrival
over all registers, the partitions' included. The top therefore clocks the
two middle partitions with its own registers and the two end ones 19 and
30 ps after them, and the link inputs then meet setup by 11.2 ps and the
link outputs by 31.7 ps. Sign-off of the top alone, with the partitions as
timing views, counts from the top's registers alone, and there the link
inputs meet setup by 21.7 ps.

Power
-----

The tile's supply pins are its M9 straps (VDD and VSS), which the chip must
feed along their length from its bump layer. Fed at the two ends of each
strap alone, the top's drop exceeds its share (see the plan's power section).
The static IR-drop limit of 3% per rail is shared as 1% in the tile's top
level and 2% inside each partition.

At 1.2 GHz sign-off gives 120.95 mW for the tile on the workload and
26.03 mW for a partition (run 29), against goals of 135 and 30 mW, with
static drops of 0.47% in the top and 0.54% inside a partition, and 1.02%
over the flat tile, of which 0.58% is the top's share. Release 1.2 drew 107.8 and 23.0 mW at 1.0625 GHz
(run 26). Fed along the straps, its sign-off analysis gave 0.46% for the
tile and 0.48% inside a partition, and the flat analysis of the whole tile
0.88%, of which 0.53% was the top's share. These figures charge each
delay-line macro with its Liberty power alone (about 1.6 mW at the workload,
since each port is clocked only when it is used) and each focus macro with
its Liberty power plus 3.0 mW. IR drop rises with the power at the new
clock.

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
   partition whose mask is not zero: the control symbol 0x140 + p for
   partition p, a data symbol 0x00 for entry address 0, then eight data
   symbols with mask bits 7 to 0, 15 to 8, and so on up to 63 to 56 (bit e
   masks element e of the partition, that is ``fe_data`` bit 64p + e of the
   tile), then four data symbols of any value.
#. Of the forward packets and register-0 configuration packets that end in
   cycles 1 to 17 after an accepted line-start symbol, only the first takes
   effect, and the others are dropped.
#. Send the line start. A mask whose forward packet ended before the
   line-start symbol takes effect at that line's commit, 23 or 24 cycles
   after the symbol, and holds for the whole line. One that ends up to 18
   cycles after the symbol still does (its entry waits for the burst and
   reaches the partition by cycle 21), and one that ends 19 cycles after it
   does when the commit falls in cycle 24. Later ones wait for the next line.
#. To clear the mask, write zeros the same way. A reset clears every mask.

The chip's test program can check a mask on the uplink: a subarray whose
elements are all masked gives sample words of value 0.


Spare cells and metal-only changes
----------------------------------

Both levels carry groups of 16 spare cells in their base layers, so that a
later logic change can be made in metal and vias alone (the plan's section
Spare cells gives the group and the placement rule). The groups are named
``spare_<group>_<cell>``, with the cells ``inv0``, ``inv1``, ``buf``,
``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``, ``xnor2``, ``ao21``,
``aoi22``, ``oai22``, ``flop0``, ``flop1``, ``tielo`` and ``tiehi``.

.. list-table:: Spare groups as built in release 1.2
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

Release 2.0 has no metal-only change, and none of its spares is used. A
later change is made as follows (plan, section Metal-only changes).

#. The new function is written as a patch to the frozen RTL, and its
   synthesis with the base's script and settings is the reference of the
   equivalence check.
#. The change's own script, run on the routed base, wires spare cells
   of the group nearest to the registers that the change joins. It finds
   each source net through the register that owns it and routes only the
   nets whose pins changed. No cell is added, removed, moved or resized.
#. The change has its own sign-off configuration with the base's limits.
   It freezes the base layers, ports, pins, pin order, outline and clock
   tree, and proves the routed result equal to the new RTL's synthesis.
   The testbench runs the new function, and the changed level's hand-off
   views and flat timing are written as for the base.
#. A change of the top alone leaves the partition as it is, and the chip
   takes the changed tile's views in place of the base's.

Release 1.2 made its frame sequence bit in this way. The change used one
spare flop and five gates (XOR2, XNOR2, NAND2, NOR2, AND2) of the tile's
group ``r0c05``, the group nearest to the uplink registers, and bit 16's own
register, whose D was tied low in the base. Eleven nets were routed again.
Its ``make eco-tile`` wrote the list of spares used and nets routed again to
``build/eco/mbf_tile/reports/eco.txt``.
