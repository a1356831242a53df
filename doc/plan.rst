Kerf-MBF plan
=============

Kerf-MBF is the receive micro-beamformer tile of a 2-D matrix-array ultrasound
probe chip in ASAP7. Nine tiles sit under a 48 x 48 element array, so one tile
serves a 16 x 16 patch. The analog front end sends one delta-modulator bit per
element every other cycle. The tile delays each element's bitstream on its own
dynamic-focus pointer, decodes the bits into 14-bit samples, forms 16 subarray
sums, decimates them by eight and sends one 16-bit sample per cycle to the
cable serializer. The behaviour at the ports is specified in the interface
document. This document gives the structure, the derivation of the main sizes
and margins, the floorplan and the clocking.

Delays are applied as whole-cycle delays on the undecimated bitstream, as in
"Ultrasonic Beamforming with Delta-Sigma Modulators" (abstract and section 1).
Dynamic focusing then repeats or drops single bits, which breaks the
synchronization between modulator and decoder and costs SNR, as the same paper
(abstract and section 5) and "Sigma-Delta Beamformers for Medical Ultrasound"
(section 5.1) describe. The accumulators here apply both steps of a dropped
sample and none of a repeated one, which keeps the decoder in step. The
reference model measures the difference (see the model document).


Levels
------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Value
   * - Top level
     - ``mbf_tile``, with partitions ``u_part0`` to ``u_part3`` from west to east
   * - Partition
     - ``mbf_part``, one netlist and one layout, placed four times in R0
   * - Clock
     - ``clk``, 833 ps (1.2 GHz) in mode ``func``, 10 ns in mode ``shift``.
       Up to release 1.2 the tile ran at 941 ps (1.0625 GHz).
   * - Reset
     - ``rst_n``, active low, synchronous
   * - Sizing parameter
     - ``LANES`` of ``mbf_part``, 32
   * - Macros
     - 32 ``fakeregfile_64x64`` (8 per partition), 3 ``fakeram_256x128`` at the top


Rates
-----

The element rate is LANES / 64 of the clock, 600 MS/s at LANES = 32 and
1.2 GHz, which matches the front end's one bit per element every other
cycle. All 64 elements of a partition decide their update in the same cycle,
once every 64 / LANES cycles, and every update covers 32 / LANES samples
nominally. Four adder
trees give one sum per subarray per update, which the sum port carries as two
pairs. After decimation by eight, the 16 streams give 16 samples every 16
cycles at LANES = 32, one uplink word per cycle.

At LANES = 16 an update covers two samples, the delay engine adds twice the
rate, and the uplink carries 500 samples per thousand cycles, the
specification's minimum.

LANES is 32. Synthesis of the partition RTL gives 29,228 cells at LANES = 32
and 29,366 at LANES = 16 (run 1 in the run records), so LANES = 32 comes
nearest the estimate of 26,000 and also gives twice the throughput. LANES
moves the size so little because the size lies in per-element state (delay
engines with their parameters, prefetch slices and accumulators), and because
each element has its own accumulator step (see below), so no lanes are shared
at either value.

The planned size of the partition is therefore the measured one, not the
estimate of 26,000 cells: 29,228 cells synthesized (run 1) and 32,780 placed
without taps (run 7), 26% over the estimate. The excess is per-element state,
which the function needs at any LANES, and the placement adds clock-tree,
hold and repair buffers to it. In release 1.0.1 the dead-element mask was
added as an ECO of 386 cells, which gave 33,151 placed cells without taps
(run 17). Release 1.1 has the mask in the RTL and adds 524 cells for the
write buffers and clock gates (see `Power`_), so a partition of about 33,700
placed cells without taps is expected. The new cells take about 180 um2
(448 scan flops of 0.36 um2 and 76 clock gates of 0.26 um2), which is 1.6% of
the core area, and the outline stays as it is. Run 19 measured 30,598 cells
synthesized and 34,628 placed without taps, against 29,220 and 32,783 in
release 1.0.1's partition before its mask ECO. Synthesis thus added 1,378
cells for the mask, the write buffers and the clock gates, where the ECO's
386 and the 524 above make 910; the rest has not been broken down by unit.
The utilization at freeze, counted as at the first freeze, was then 55.3% on
the unchanged outline, against the 54% from which that outline was drawn.
Synthesized at high effort with area first, the partition has 29,193 cells
and 33,421 placed without taps, 54.3% at freeze and 61.2% routed (run 23).


Partition
---------

The partition has four slices, one per subarray, from west to east. Each slice
holds two delay-line macros, the read scheduling and prefetch of their 16
elements, 16 delay engines, 16 accumulators and one adder tree. The
front-end capture and the parameter receiver serve all four slices.

Delay lines
~~~~~~~~~~~

A ``fakeregfile_64x64`` holds 4,096 bits, which is eight elements by 512
samples. Bit 8k + j of word w is sample 8w + j of the macro's slot k. A delay
line of 512 samples covers 853 ns of delay at 1.2 GHz (964 ns at 1.0625 GHz).

The front-end capture register takes ``fe_data`` in every cycle. The write
pointer wp counts samples modulo 512 and advances in every write cycle, which
is the cycle after the front end presents a sample. Each macro has a write
buffer of seven 8-bit columns, one bit per slot. In the write cycle of a
sample with wp mod 8 = j below 7, column j takes the sample's eight bits from
the capture register, behind a clock gate of its own. In the write cycle of
sample 7 the macro writes word wp / 8 once, whole and unmasked, from columns
0 to 6 and that sample, which comes straight from the capture register. A
word therefore reaches the macro in the same cycle as its last bit did with
the masked writes of release 1.0.1, and the write port is used once in 16
cycles.

The capture register is not gated. A register loaded only in the write cycle
would hold each sample one cycle too late for its column.

Reads use the other port. Each macro does at most one 64-bit read per cycle,
and gives it to its eight slots in a fixed rotation, so each element has a read
opportunity every eight cycles. The rotation restarts at reset and takes the
slots in the order 0 to 7: slot k has its opportunity in the cycles t with
t - t_r equal to k modulo 8, where t_r is the partition's first cycle out of
reset. An element keeps two 8-bit slices, the word
that holds its read pointer and the next one. When it moves past the end of a
slice, that slice is refilled with the word after the newest one at the
element's next opportunity. The read data arrive in the cycle after the read
and are captured at the end of it. The read clock is gated, so the macro's
read data hold the last word read until the next read. Nothing uses them
outside the cycle after a read, and the macro model holds them as the macro
does.

At the rate limit of 0.25 an element consumes at most five samples in eight
cycles at LANES = 32 (four updates, at most one skip). Between leaving a slice
and the refill there are at most eight cycles of waiting and two of read, in
which the element consumes at most seven samples, while the slice it works in
holds at least seven. The prefetch therefore never runs dry. A checker in the
RTL asserts this in every simulation. The write buffer does not touch the read
side, so this margin is the same as in release 1.0.1.

Delay limits
~~~~~~~~~~~~

The delay d of an element is the distance in samples from the sample that the
front end presents to the one that the element reads. It is held between 32 and
480 samples. Both limits count from the cycle in which a word is complete in
its macro, the write cycle of its sample 7, which the write buffer leaves
where the masked writes had it.

* Minimum. The word after the current one is read as early as the cycle after
  the element enters the current word, and must be complete by then. With
  d samples of delay the newest written sample is about d - 1 samples ahead of
  the read pointer, and the next word ends at most 15 samples ahead, so d must
  exceed 16. During a line load the start words are read up to 19 cycles
  (ten samples) before the commit, against the origin of the new line, which
  requires d of at least 26. The limit of 32 adds a margin of six samples.
  Bits 0 to 6 of a word no longer reach the macro ahead of bit 7. No read
  used them early, because this limit already keeps every read on complete
  words.
* Maximum. A word must be read before the write pointer comes round to it
  again, 512 samples later. The next word is read within ten cycles (five
  samples) of entering the current one, so d + 8 + 5 must stay below 512.
  During a load the start words are read up to ten samples before the origin,
  which allows d up to 500. The limit of 480 adds a margin of 20 samples. A
  whole-word write replaces word w only in the write cycle of sample
  8w + 519, seven samples after the masked writes replaced its bit 0, so these
  bounds now hold with seven samples to spare.

Within these limits a read and the write of one word never fall in one cycle,
because the words that an element reads are at least two words behind the
word under the write pointer, and that word is written only in the write
cycle of its sample 7.

Delay engine
~~~~~~~~~~~~

Each element has its own engine. At every update it adds 32 / LANES times the
rate to a 16-bit phase. A carry consumes one sample more than the nominal count
(a skip), a borrow one fewer (a repeat). With the rate's magnitude below 0.25,
32 / LANES times the rate stays below one, so one update has at most one carry
or borrow. The engine also tracks the delay and turns a skip or repeat that
would leave the limits into a nominal step.

Accumulators
~~~~~~~~~~~~

Each element has its own 14-bit accumulator and one step datapath, which
applies one consumed bit per cycle with its leak, up by the step for a one and
down for a zero, and saturates to 14 bits. An update that consumes k bits
applies them in the k cycles after it. A repeat applies none and holds the
output, so the decoder stays in step with the modulator. The accumulator's
clock gate opens in every cycle with a clear or a bit to apply, never once
per update, because a skip applies its two bits in consecutive cycles.

The plan first shared one lane between two elements (LANES = 32), applying a
skip's two bits in one cycle. Two chained leak, add and saturate steps take
about 30 gate levels, and three at LANES = 16 about 45, against about 25 in a
stage of the 941 ps clock of that time. Sharing a single-step datapath between
two elements would need two steps per cycle, so each element keeps its own.
The 64 datapaths equal the 32 two-step lanes of the plan in logic, and the
latency is unchanged.

Dead-element mask
~~~~~~~~~~~~~~~~~

The parameter receiver holds the pending mask of 64 bits, which a type 3
entry at address 0 replaces. Each slice holds the active mask of its 16
elements and copies it from the pending mask at every commit. A set bit
clears the element's accumulator in every cycle of the line, so the element
adds zero to its subarray sum while its delay engine and delay line run as
usual. The rules at the ports are given in the interface specification
(section Dead-element mask).

Both masks are gated registers with a synchronous reset. A gated register
keeps its value while its gate is closed, reset or not, so the reset is part
of each gate's enable. The pending mask loads on reset or a type 3 entry at
address 0, and the active mask on reset or a commit. No other gated register
in the design has a reset.

Latency from delay line to sum port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit is 10 cycles from an element's bit leaving its prefetch slice to its
subarray sum at the partition port. Every element decides update n in cycle
U = C + 2n at LANES = 32.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycle
   * - Step count and bit selection, registered
     - U
   * - First consumed bit applied
     - U + 1
   * - Second consumed bit applied (skip)
     - U + 2
   * - Adder tree stage 1 (two adder levels)
     - U + 3
   * - Adder tree stage 2 (two adder levels)
     - U + 4
   * - Sum port register, pair 0 and pair 1
     - U + 5, U + 6
   * - At the port, pair 0 and pair 1
     - U + 6, U + 7

The longest path is seven cycles, three under the limit. At LANES = 16 an
update applies up to three bits and lasts four cycles, and the longest path is
nine.

Line load
~~~~~~~~~

At a line start the top reads the 16 groups of the line and sends them to all
four partitions in 16 consecutive cycles. Group g holds one element of each
slice, alternating between the slice's two macros from one group to the next,
so each macro receives a new element every second cycle and can read both of
its start words in those two cycles. The running line stops when group 0
arrives. Each element computes its start pointer in the cycle after its entry
arrives, against the origin sample W0 that the commit will see, and its two
slices are refilled in the two cycles after that.

.. list-table:: Line-start timing, cycle 0 is the line-start symbol at the pin
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycle
   * - Downlink pin register holds the symbol, decode drives the focus macro address
     - 1
   * - Focus macro output captured in the fan-out register under each partition
     - 2
   * - Group 0 at the partition port
     - 3
   * - Group 0 in the partition's input register, running line stops
     - 4
   * - Start pointers of group 0 registered, first start word read
     - 5
   * - Group 15 at the partition port (type 1)
     - 18
   * - Start pointers of group 15 registered, first start word read
     - 20
   * - Second start word of group 15 read
     - 21
   * - Both slices of group 15 in place
     - 23
   * - Commit at the next cycle with ``fe_phase`` high
     - 23 or 24

The commit waits for the cycle in which ``fe_phase`` is high, so that the
update cycles keep one phase against the write cycles whatever cycle the
line-start packet ends in, and the origin sample is the one presented in the
commit cycle. With the shared lanes of the first plan, a commit on the other
phase would also have paired one element of each lane at sample n with the
other at n + 1 for the whole line. The wait costs at most one cycle, and the
total of 24 cycles meets the limit.

At the commit every element clears its phase and accumulator and starts from
its start pointer, and all 256 elements start from the same origin sample.

Fill after reset
~~~~~~~~~~~~~~~~

The delay-line macros are not reset, so a word that was never written reads
as unknown in four-state simulation. Each partition holds its accumulators
clear and its sums invalid until 512 samples have been written after reset.
No unknown value then reaches a sum, and the tile's outputs are known from the
first valid sample on.

The write buffers are not reset either, and a reset can leave one half
filled. The write pointer restarts at sample 0, so every column is loaded in
its own write cycle before the first word write uses it, and every word is
written again before a sum is valid.


Top level
---------

The top holds the downlink receiver, the configuration register, three focus
table macros with their write buffer, the line-start sequencer, the parameter
fan-out, 16 CIC decimators and the uplink framer, and the timing generator.

A focus table word of 384 bits holds one group of all four partitions. Three
``fakeram_256x128`` hold 16 lines of 16 groups. A table-write packet carries a
whole word, which is written into all three macros in one cycle. The macro
address is driven straight from the packet decode, so the read of group 0
takes place in the cycle after the line-start symbol is registered.

The CIC decimators are second order with a decimation of eight and a
differential delay of one. The gain is 8^2 = 64, six bits, so 18-bit sums grow
to 24 bits, and the uplink carries bits 23 to 8. The integrators of the two
pairs of a partition share one adder pair per subarray position, since the
pairs arrive in alternate cycles. Each partition's filter state restarts at the
first valid sum of a line, which ties the decimation phase to the line's
origin, so that two identical lines give identical samples whatever cycle they
start in.


Timing budgets
--------------

The setup uncertainty is 28 ps and the hold uncertainty 8 ps. Cells and nets
are derated by 5% early and late at both corners, and the macros, which have a
typical Liberty view only, by 10%. Setup is judged at SS (0.63 V, 100 C) and
hold at SS and FF. These figures, the link's 612 ps and the front end's
425 ps are absolute and do not follow the clock. Port budgets count from the
mean clock arrival at the registers. The budgets at 833 ps and their
derivation are given in `Timing budgets at 833 ps`_.

The top register that launches or captures each partition port stands in the
band directly under that partition, in a place that is the same for all four
copies. The partition budgets are therefore the same for every placement.
Flat timing of the tile with the extracted parasitics of both levels is the
final judge of these paths. It reads the tile's constraints, and applies to
each partition copy the partition's constraints on its own cells (the
delay-line macros' 10% derate and the write-buffer hold exception) from the
same file that the partition's constraints read.


Floorplan
---------

The tile is a rectangle of about 4:1. The four partitions sit in a row along
the north edge, where the front-end bits enter, with 4.16 um channels between
them that hold no cells. The top's band runs along the south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Plan
   * - Partition outline
     - 160 x 76 um (core 157.84 x 73.82 um), from the first synthesis at 54%
       utilization, counting standard cells with taps and the macros over the
       core area: 4,377 um2 of cells, about 48 um2 of taps and 1,873 um2 of
       macros need 11,660 um2 of core. The width keeps the slices at 40 um.
   * - Partition slices
     - Four of about a quarter of the width, s = 0 to 3 from west to east
   * - Delay-line macros
     - Two per slice along the north edge, the west one MY and the east one
       R0, so that both pin edges face the slice centre
   * - Partition pins
     - ``fe_data`` on the north edge above its slice, all others on the south
       edge, on M5
   * - Band
     - About 92 um high, set by the 84 um focus macros
   * - Focus macros
     - Under the boundaries between partitions 0 and 1, 1 and 2, 2 and 3, so
       that each partition's field comes from the nearest macro
   * - Top logic
     - A CIC group and a fan-out stage under each partition; the downlink
       receiver, framer and link pins at the centre of the south edge

.. image:: images/mbf_part.png
   :alt: Routed mbf_part

The routed partition (160 x 76 um, fill not drawn): the eight delay-line
macros along the north edge, two per slice with their pin edges facing the
slice centre, and each slice's logic below them. Drawn by
``flow/picture.tcl`` (``make doc-images``).

Macros are never rotated by 90 degrees, because the process fixes the poly
direction. Every macro pin is on M4 on one vertical edge, and the logic that
the pins serve is placed on that side, with room for hold buffers. The band's
unused area holds decoupling cells.

.. list-table:: Layers
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Signals
     - Power
   * - ``mbf_part``
     - M1 to M6
     - M1 rails, M5 and M6 straps, supply pins on M6 under the top's M7
       straps
   * - ``mbf_tile``
     - M1 to M7
     - M7 straps onto the partition pins, M8 and M9 grid


Clocking and reset
------------------

``clk`` enters at the centre of the south edge. The top's clock is a trunk
built by ``flow/mbf_tile/trunk.tcl``, which finds the partition pins, the
focus-macro gates and the register groups by query. The port drives a spine
buffer at the centre of the four partition pins, in the row under the focus
macros. The spine drives an arm to each side and each arm a split midway
between two partition pins, and each split drives a node under each of its
two pins. Every partition pin therefore sees the same five stages of
``BUFx12f_ASAP7_75t_SL`` and the same wire, about 164 um along the row and
87 um up to the pin. The two middle pins reach their node by way of the
split, so their branches carry the 164 um that the end branches need. This
matters because wire delay is the same at SS and FF while a cell stage loses
about half of its delay at FF, so branches matched with extra cells would
meet at one corner only. A pin buffer under each pin drives it, and stages
added to the pin branches are added on all four alike.

The trunk has a tap for each group of the band, one for each focus macro
and one for each link register group:

.. list-table:: Taps of the top's clock trunk
   :header-rows: 1
   :widths: 25 35 40

   * - Tap
     - Branch point
     - Sinks
   * - Band group 0 to 3
     - The node under partition 0 to 3
     - Every top register and clock gate nearer that partition's pin than
       any other, the CIC and fan-out under it included
   * - Focus macro ``u_ram0``, ``u_ram2``
     - The west and east split
     - The macro's clock gate and the buffer at the macro's clock pin
   * - Focus macro ``u_ram1``
     - A spine of its own beside the main one, with its head at the west
       arm
     - As above
   * - Link groups ``dl`` and ``ul``
     - The band head of the nearest partition
     - The registers at the ``dl_data`` and ``ul_data`` pins

Every branch starts with a head buffer at its branch point, so that stages
added below it leave the load on the trunk as it was. The tree builder grows
only the leaves below the taps, the gated branches first, so that the trees
below the taps are balanced against the time behind each gate. The trunk
cells are then held (``dont_touch``) and kept out of the threshold trim.

The stage then aims the branches on estimated wires at SS. The latest band
group, or the partition pins plus the partition's mean latency less 3 ps if
those are later, sets the aim of the top's registers, and the other band
groups are delayed onto it by regular-threshold stages whose last stage
takes the size and threshold nearest the aim. The partition pins are aimed
3 ps after the top's mean less the partition's mean latency, so that no
partition's ``fe_data`` register is clocked before the flat mean. A focus
macro needs 50 ps of hold at each of its 414 inputs at every corner, since
it has a typical view only, so with 8 ps of uncertainty an input needs
58 ps, against 26 ps of clock to output from the fastest launching flop at
FF. Each macro's clock therefore leads its launching registers by 35 to
40 ps at FF, which is 50 to 60 ps at SS, and its address, enable and
gate-enable setup pays for that without moving the write-buffer registers
(at least 36.9 ps of setup at a macro input in release 2.0). Each chain
keeps the length, as found or one stage longer, and the size of its last
stage that come nearest an aim of 42 ps at FF and 58 ps at SS on estimated
wires, since chains of different lengths drift apart from FF to SS; the
extracted leads come out some 4 ps lower. The centre macro
has a spine of its own with its head at the west arm, so that its branch
carries about as much wire as the other two and the three leads hold at
both corners. The link groups take the chain length that scores best for
setup at SS against hold at FF within 20 ps of the mean at both corners,
and they are the deliberate offsets of the top's skew.

After extraction ``flow/mbf_tile/trunk_report.tcl`` reports every trunk cell
at both corners and the partition pins against their aim, and it fails when
the pins spread over more than 4 ps at SS or 5 ps at FF, or when a pin comes
before the top's mean less the partition's latency at SS.
``flow/macro_report.tcl`` reports each macro's lead at both corners, the
setup at SS and hold at FF at every macro input group and gate enable, the
link groups' offsets and the top's skew with and without them.

In the partition, every macro clock pin is driven by a clock gate in the
macro's wrapper. A delay-line macro has one gate on ``rclk``, enabled by its
read enable, and one on ``wclk``, enabled by its write enable. A focus macro
has one on ``clk``, enabled by its chip enable. The gates stand beside the
macro's clock pins and are held there (the timing repair moved one 17 um off
its pin). The partition's tree is the builder's, with every gate in place
and each delay-line macro clocked with the registers beside it.

At both levels the routed tree below the taps is trimmed: each clock gate and
register leaf buffer whose registers stand off the mean arrival by more than
8 ps at SS or at FF moves to another threshold, and a second pass narrows the
spread of register arrivals at both corners by up to 300 further swaps. The
trunk's cells and the link groups stay as they are.

Every clock gate is an ICG cell behind one wrapper, with its test enable on
``scan_en``, so every gate is open in scan shift. A gate's enable is timed as
a full-cycle path to the gate's setup. No register has an asynchronous reset.
``rst_n`` is registered at the pin, and a second register in the band under
each partition drives the partition's ``rst_n``, which the partition
registers once more. The depth is
the same for all four partitions, so a line start in the first cycle after
reset reaches the partitions in their first cycle out of reset.


Scan
----

Every flop is a scan flop. Each partition has four chains on ``scan_in[3:0]``
and ``scan_out[3:0]``, and the top four of its own. At the tile, chains 4p to
4p + 3 belong to partition p and 16 to 19 to the top. Chains are stitched by
placement after a first global placement and balanced within 5% in length
inside each level. Once the clock tree is built, ``flow/scan_leaf.tcl``
stitches them again by clock leaf, with the same lengths: a chain passes
through every flop of one leaf buffer before it moves on, leaves are taken
in order of place as the first stitch takes its flops, and the spare flops
still lead each chain. A hop inside one leaf meets hold at FF with 25 to
35 ps of clock to output against 8 ps of uncertainty, so only the hops
between leaves can need a hold buffer. ``flow/scan_hop_report.tcl`` lists
every such hop after routing with its arrivals at SS and FF, its shift hold
slack and its buffers. Lock-up latches are not used. They cannot be balanced across levels, since a partition
holds about twice as many flops per chain as the top. Shift runs at 100 MHz.


Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later logic
change can be made in metal and vias alone. Spares are placed in groups of
16 cells, the same group at both levels. The group follows the functions that
synthesis uses most in the two netlists (``flow/cell_mix.py`` over the
synthesis cell reports). Inverters are the most common cell, and the flops
come next. Full adders and the AO32 and AO21 forms follow, which synthesis
picks for arithmetic and for multiplexers. A change in metal most often needs
a few two-input gates, a multiplexer and one or two registers, so the group
holds the two-input functions in both polarities and the general four-input
forms.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 20 30 50

   * - Cells
     - Master
     - Use
   * - 2
     - ``INVx1``
     - Inverters, also for a flop that gives QN only.
   * - 1
     - ``BUFx2``
     - Buffer or delay.
   * - 1 each
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - Two-input logic in both polarities.
   * - 1 each
     - ``XOR2x1``, ``XNOR2x1``
     - Parity, comparison and toggles, half of an adder bit.
   * - 1
     - ``AO21x1``
     - Set, enable and carry terms.
   * - 1 each
     - ``AOI22x1``, ``OAI22x1``
     - A multiplexer with an inverter, or four-input logic.
   * - 2
     - ``SDFHx1``
     - Scan flops, clocked and in the chains.
   * - 1 each
     - ``TIELOx1``, ``TIEHIx1``
     - Tie-low for the group's inputs, tie-high for a change that needs a 1.

All spare cells are regular threshold and of small drive, and a group takes
7.6 um of row in two rows. The logic spares have their inputs on the group's
tie-low cell and their outputs open, and they are placed fixed and kept from
repair (``dont_touch``). The spare flops are left to the tree builder. Their
clock pins are on ``clk`` when the tree is built, so each one joins the
nearest leaf of the free-running tree and never a gated branch. Their D is
tied low, their scan enable is ``scan_en``, and each scan chain starts
with its share of them, stitched by location. Stitched among the other
flops, a spare group far from any register, such as one in the top's
pin-buffer strip, would put a long scan hop on the output of a functional
flop (run 25 record). A spare flop that a change puts
to use is therefore already clocked and tested, and neither the tree nor the
chains change.

The number of groups at a level is the larger of two counts. One is 1% of
the level's placed instances (release 1.1: 33,421 in the partition and
16,290 in the top), in groups of 16. The other is a regular grid over the
standard-cell area with no point of that area farther than 40 um from a
group. A grid of r rows over a height h has half a row pitch of h / 2r, and
then a column pitch of at most 2 (40^2 - (h / 2r)^2)^0.5. The grid stage of
``flow/spares.tcl`` takes the larger count, places the grid's groups at the
centres of its cells, and moves each to the nearest standard-cell site. Area
that the grid does not cover, such as a thin strip of rows, gets further
groups at its farthest point until every point is within reach. The grid and
this fill aim 1 um inside the 40 um, since the legalizer moves a group's
centre by a fraction of a um. One
more group sits beside each port bank, since port paths have the least slack
and a change at a port must stay within its budget.

.. list-table:: Spare groups by level, as built in release 1.2
   :header-rows: 1
   :widths: 20 40 40

   * - Group
     - Partition
     - Top
   * - By share (1%)
     - 21 groups
     - 11 groups
   * - By the grid, aimed at 39 um
     - 6 groups (3 x 2 over 158 x 74 um)
     - 22 groups (11 x 2 over the band under the partitions)
   * - Grid used
     - 7 x 3, 21 groups
     - 11 x 2, 22 groups
   * - Port banks
     - 5 groups: ``fe_data`` of each of the four slices, and the south pins
     - 5 groups: ``fe_data`` above each partition (in the pin-buffer
       strip), and the link pins at the centre of the south edge
   * - Out of the grid's reach
     - none
     - 15 groups: the pin-buffer strip and the sides of the focus macros
   * - Total
     - 26 groups, 416 cells
     - 42 groups, 672 cells

The groups are inserted after the first global placement and before the
scan chains are stitched. They stay fixed through the incremental placement,
are legalized with the other cells, and are fixed again. A group inside a
placement region (the top's link and column regions) joins that region's
group, since the legalizer keeps every other cell out of a region. Utilization at
freeze counts the design's cells as in release 1.1, and the spares' count,
area and leakage are reported beside it.

Every output port has its port buffer in the base layers, a constant one
too. A constant output is fed from a tie cell through its own buffer
(``dont_touch``), so that a change that makes the port switch only moves
that buffer's input. Bit 16 of ``ul_data`` was such a port in release 1.2's
base layers. From release 2.0 on it carries the frame sequence bit from the
framer's RTL.


Metal-only changes
------------------

A change after the base layers are frozen is made in metal and vias alone,
on the base level's routed database, by a script of its own.

1. The new RTL is written as a patch to the base RTL in ``eco/``. The flow
   applies it to a copy of the sources and synthesizes that copy with the
   base's script and settings. This netlist is the reference of the
   equivalence check.
2. The logic is mapped by hand onto spare cells of the group nearest to the
   registers that it joins, from the spare group's functions. Each source net is found
   from the register that owns it, through the synthesis register record of
   the base, not by a generated net name. Of the nets that carry the signal
   through buffers and inverters, within reach of the group, the one with
   the most setup slack at its driver takes the new load, so that no
   critical path slows. A register's own output is often a weak scan flop's
   QN, where 2 fF cost 21.7 ps.
3. The script disconnects the spares' inputs from their tie cell, connects
   them, and moves any port buffer's input. No cell is added, removed, moved
   or resized, fill included. The wires of every net whose pins changed are
   removed, and the router routes those nets again.
4. The changed level is judged by its own sign-off configuration, which
   keeps the base layers, ports, pins, pin order, outline and clock tree of
   the base and proves the routed netlist equal to the new RTL's synthesis.
   Its testbench runs the new function, and its flat timing and hand-off
   views are written as for the base.

If the spares cannot make a change, the change is not made with new cells,
since that would be a base-layer change.

Release 1.2 added the frame sequence bit in this way, as the configuration
``mbf_tile-eco`` on its base tile. Release 2.0 has that function in the
framer's RTL and no change configuration.


Power
-----

The power targets are 30 mW for the partition and 135 mW for the tile, on the
testbench's workload run (``test=workload``, 12,043 cycles) over its whole
length at TT. Only typical Liberty exists for the macros, so every power
figure in this section is an estimate, the sign-off results included. The
estimates of this section were made for release 1.1 at 1.0625 GHz. Those of
the 1.2 GHz grade are given in `Power and size at 833 ps`_.

Macro energy
~~~~~~~~~~~~

.. list-table:: Liberty figures of the macros (typical, 0.7 V)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fakeregfile_64x64``
     - ``fakeram_256x128``
   * - Clock pin, each rising edge
     - 1.345 pJ on ``rclk`` and on ``wclk``
     - 1.345 pJ on ``clk``
   * - Clock pin, each falling edge
     - 1.345 pJ on ``rclk`` and on ``wclk``
     - 1.345 pJ on ``clk``
   * - Any other input pin, each transition
     - 0.013 pJ
     - 0.013 pJ
   * - Leakage
     - 128.9 uW
     - 128.9 uW

The clock energy does not depend on the enables. A clock pin that toggles in
every cycle therefore costs 2.69 pJ x 1.0625 GHz = 2.86 mW at the clock of
release 1.1 (3.23 mW at 1.2 GHz), whether the port is used or not. In
release 1.0.1 both clock pins of every delay-line macro ran in every cycle,
which gives 5.85 mW a macro with its leakage. Sign-off
measured 46.9 mW for the eight macros of a partition (run 11), 5.86 mW each,
so the other pins add about 0.02 mW a macro.

Clock gating
~~~~~~~~~~~~

Release 1.1 clocks each macro port only in the cycles that use it (see
`Clocking and reset`_). A delay-line macro is read once per element for every
eight samples that the element consumes, which is eight reads in 16 cycles
while a line runs, and twice per element at each line load. It is written
once in 16 cycles (see `Delay lines`_). A focus macro is clocked only for the
16 reads of a line-start burst and for table writes.

.. list-table:: Cells added in release 1.1
   :header-rows: 1
   :widths: 60 20 20

   * - Cells
     - Per partition
     - Top
   * - Write-buffer flops (8 macros x 7 columns x 8 bits)
     - 448
     -
   * - Column clock gates (8 macros x 7 columns)
     - 56
     -
   * - Macro clock gates
     - 16
     - 3
   * - Active-mask clock gates, one per slice
     - 4
     -
   * - Total
     - 524
     - 3

A buffer has no flops for column 7, because the last sample of a word comes
straight from the capture register.

Estimate
~~~~~~~~

.. list-table:: Power of one macro on the workload
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.0.1
     - Release 1.1, estimate
   * - Delay-line ``rclk``
     - every cycle, 2.86 mW
     - 8 cycles in 16, 1.43 mW
   * - Delay-line ``rclk``, line-load refills
     - in the above
     - 64 reads in the run, 0.02 mW
   * - Delay-line ``wclk``
     - every cycle, 2.86 mW
     - 1 cycle in 16, 0.18 mW
   * - Delay-line leakage
     - 0.13 mW
     - 0.13 mW
   * - Delay-line macro
     - 5.86 mW (sign-off)
     - 1.76 mW
   * - Focus-macro ``clk``
     - every cycle, 2.86 mW
     - 128 of 12,043 cycles (64 burst reads, 64 table writes), 0.03 mW
   * - Focus-macro leakage
     - 0.13 mW
     - 0.13 mW
   * - Focus macro
     - 2.99 mW
     - 0.16 mW

The ``rclk`` row takes the read rate of a running line for the whole run.
The workload writes the tables of its first two lines before any line runs,
in about 1,600 of its 12,043 cycles, and makes no rotation read then, so the
figure after layout can come out up to 0.2 mW lower a macro. The other pins
are left out. They added about 0.02 mW a macro in release 1.0.1 and add less
now, since the mask pins are tied and most data pins change once in 16
cycles.

Release 1.0.1 already gates the accumulators, the delay engines' state and
parameters, the entry registers, the prefetch slices, the adder-tree stages,
the CIC stages and the top's packet registers. The standard cells therefore
stay at about 11 mW a partition, with the write buffers, whose flops are
clocked one cycle in 16, and the new gates included. Sign-off adds 3.0 mW to
each focus macro's own figure for IR drop.

.. list-table:: Power on the workload
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Release 1.0.1, sign-off
     - Release 1.1, estimate
     - Target
   * - Eight delay-line macros
     - 46.9 mW
     - 14.1 mW
     -
   * - Standard cells of a partition
     - 10.7 mW
     - about 11 mW
     -
   * - Partition
     - 57.6 mW
     - about 25 mW
     - 30 mW
   * - Four partitions
     - 230.4 mW
     - about 100 mW
     -
   * - Three focus macros, with 3.0 mW each for IR drop
     - 18.0 mW
     - 9.5 mW
     -
   * - Standard cells of the top
     - about 5.3 mW
     - about 5.5 mW
     -
   * - Tile
     - 253.7 mW
     - about 115 mW
     - 135 mW

The release 1.0.1 figures for the partition and the tile are sign-off's for
the frozen levels (runs 11 and 12). With the dead-element mask ECO, sign-off
gave 57.7 and 254.2 mW (run 17). The focus macros' figure of release 1.0.1 is
taken from the Liberty as above, and the top's standard cells are the rest of
the tile's figure. The estimate stays 5 mW (17%) under the partition's target
and 20 mW (15%) under the tile's.

Static IR drop
~~~~~~~~~~~~~~

The static IR-drop limit of 3% per rail is shared as 2% inside the partition
and 1% in the top, since the drops of the two levels add. Each
``fakeregfile_64x64`` is taken at 1.2 mW and each ``fakeram_256x128`` at
3.0 mW. Only typical Liberty exists for the macros, so every figure that rests
on them is an estimate.

The tile's supply pins are its M9 straps, and the chip feeds each of them
along its length from the bump layer above. A feed at the two ends of each
strap alone cannot hold the top's share. The partitions draw their current in
the upper 80 um of the tile, about 4 mA for each 21.6 um column of the grid
at the specification's macro power, and that current must travel up to 165 um
from the south edge. The grid's vertical resistance is about 0.13 ohm/um for
each column and net (an M9 strap in parallel with two M7 straps and the M5
straps), which gives some 14 mV (2.0%) in the middle of the tile. Keeping
that within 1% would need about 0.065 ohm/um, twice the metal on M7 and M9,
and M7 carries the top's signals.

The partition's supply pins are the pieces of its M6 straps on which the
tile's M7 straps land, 0.544 um wide, 15 on each of the 14 straps of a net
(210 a net), 10.944 um apart. The partitions stand 164.16 um apart, fifteen
times that pitch, so that the tile's M7 straps land on the same pieces of all
four copies, and the tile's grid stage fails if any piece lacks a strap of its
net. The partition's own analysis is fed at these pieces alone, and the
tile's spreads each partition's current over all 840 landings. The tile's
drop is analysed flat, with every partition copy's cells in place at the
power of the partition's own sign-off run, and the top's share is the drop
beyond that of the partition fed at its pins alone.

IR drop falls with the power. The sign-off command takes each delay-line macro
at its own Liberty figure, about 1.76 mW in release 1.1, which stays above
the specification's 1.2 mW. The flat check keeps the specification's 1.2 and
3.0 mW.


1.2 GHz speed grade
-------------------

Release 2.0 is the tile's 1.2 GHz speed grade. ``clk`` runs at 833 ps in mode
``func``, judged at the corners of `Timing budgets`_, and mode ``shift``
stays at 10 ns. The tile is release 1.2's changed tile pin for pin and cycle
for cycle, on the same outlines, pins and floorplan (partition 160 x 76 um,
tile 660 x 170 um). The frame sequence bit on ``ul_data[16]`` is part of the
framer's RTL (``rtl/top/mbf_framer.sv``), and release 1.2's testbench, which
is locked, runs compiled with it (``MBF_FRAME_SEQ``). Release 1.2 is rebuilt
from its own commit, fd22ebc, with its limits at 941 ps.

Each element is still sampled every other cycle, so the element rate rises
with the clock. A delay is a whole number of samples on the undecimated
bitstream, so its step falls by the same factor and the oversampling ratio
rises by 13%. Every latency stays the same in cycles.

.. list-table:: Clock grades
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.0625 GHz, up to release 1.2
     - 1.2 GHz, release 2.0
   * - Clock period
     - 941 ps
     - 833 ps
   * - Element rate at LANES = 32
     - 531.25 MS/s
     - 600 MS/s
   * - Delay step, one sample
     - 1.88 ns
     - 1.67 ns
   * - Delay limits of 32 and 480 samples
     - 60 to 904 ns
     - 53 to 800 ns
   * - Element to sum
     - 7 cycles (6.6 ns)
     - 7 cycles (5.8 ns)
   * - Line-start symbol to commit
     - 23 or 24 cycles (at most 22.6 ns)
     - 23 or 24 cycles (at most 20.0 ns)
   * - Commit to word 0 of a line's first frame
     - 2 n0 + 32 cycles
     - 2 n0 + 32 cycles

Because every delay counts samples, focus tables and coarse delays written
for the 1.88 ns sample are wrong at 1.2 GHz, and the system must write new
ones for the 1.67 ns sample. The integration notes give the delay range in
time at both grades.

The latencies are those of the design as built, which the testbench
measures (``element_to_uplink_cycles`` and ``line_start_cycles``) and the
partition's unit test checks (``element_to_sum_cycles``). Before its first
review this plan counted 6 cycles from element to sum and 22 for a line
start. The built figures are exact and leave no allowance. A stage
added on any of these paths moves the uplink words in time and fails the
locked testbench.

Timing budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~

The link's 612 ps is the specification's absolute figure, 73% of the new
period where it was 65% of the old one. The front end's 425 ps is absolute
too. Of every period, 833 - 28 = 805 ps is left for a path after the setup
uncertainty.

.. list-table:: Tile ports
   :header-rows: 1
   :widths: 30 18 52

   * - Port
     - Delay
     - Inside the tile
   * - ``dl_data``
     - 612 ps in
     - 833 - 612 - 28 = 193 ps, a register at the pin with no logic before it
   * - ``ul_data``
     - 612 ps out
     - 193 ps from a register at the pin
   * - ``fe_data``
     - 425 ps in
     - 833 - 425 - 28 = 380 ps to the partition input register, of which
       60 ps of top wire
   * - others
     - 50%
     - 388 ps

Port budgets count from the mean clock arrival at the registers, so the
clock insertion delay of a link register cancels. What enters the 193 ps is
the register's offset from the mean arrival, which is part of the budget and
is reported for every link register. In release 1.2 the path from the
uplink's pin register to its pin took 133 ps of 301 ps, offset included,
which leaves 60 ps at 833 ps.

The partition's port budgets are set again for the grade, one set for all
four placements, from release 1.2's measured shares of each path (run 26).
Each side keeps at least 5% of the period (42 ps) above its share. The 45%
that release 1.2 gave the top would be 375 ps at 833 ps, 36 ps below the
top's measured 411.1 ps on the parameter bus.

.. list-table:: Partition ports, one set for all four placements
   :header-rows: 1
   :widths: 22 14 14 50

   * - Port
     - Delay (top)
     - Partition
     - Reason
   * - ``fe_data``
     - 485 ps in
     - 320 ps
     - 425 ps outside the tile and 60 ps of top wire
   * - ``prm_*``, ``fe_phase``, ``rst_n``
     - 460 ps in
     - 345 ps
     - Launched by a top register in the band under the partition. Release
       1.2's shares were 411.1 ps in the top and 257 ps in the partition,
       so the margins are 49 and 88 ps.
   * - ``sum_*``
     - 424 ps out
     - 381 ps
     - Captured by a top register under the partition. Release 1.2's shares
       were 176 ps in the top and 207 ps in the partition, so the margins
       are 248 and 174 ps.
   * - ``scan_*``
     - 50%
     -
     - Shift at 100 MHz

Path classes short at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The period falls by 108 ps, and uncertainty and derates stay as they were.
Release 1.2's routed levels at 941 ps (run 26) therefore leave these classes
of paths short at 833 ps before any change.

.. list-table:: Short classes of release 1.2 at 833 ps, and release 2.0
   :header-rows: 1
   :widths: 26 11 11 26 26

   * - Class
     - Release 1.2 at 941 ps
     - Short at 833 ps
     - Planned means
     - Release 2.0, placed and routed (runs 28 and 29)
   * - Partition: prefetch slice to accumulator value, 19 stages
     - +12.3 ps
     - 96 ps
     - The accumulator's step sign formed a cycle ahead from registered
       inputs
     - +27.2 and +12.4 ps by synthesis at 833 ps alone, so the RTL was not
       changed
   * - Partition: ``control_active`` to accumulator value, 23 stages
     - +12.4 ps
     - 96 ps
     - The clear and mask terms formed a cycle ahead from registered
       inputs, register copies of ``control_active`` by load
     - +26.5 and +2.8 ps, the RTL not changed
   * - Partition: accumulator value to the adder tree's first stage,
       21 stages
     - +13.0 ps
     - 95 ps
     - A carry-save first stage in the adder tree, with the carry resolved
       in the second
     - +22.7 and +12.7 ps, the RTL not changed
   * - Top: CIC stages (``stage3_first_q`` and ``sum_pair_q`` into the
       sample and integrator registers), 24 to 28 stages
     - +41.9 ps
     - 66 ps
     - Split or carry-save CIC adders, register copies of
       ``stage3_first_q`` and ``sum_pair_q`` by load
     - +56.8 and +22.6 ps, the RTL not changed
   * - Top's share of ``prm_*`` into the partition
     - 411.1 of 424 ps
     - 36 ps against a top budget of 45% (375 ps)
     - The budgets set again, 460 ps for the top (`Timing budgets at 833 ps`_)
     - 348.9 of 460 ps at most, flat
   * - ``ul_data`` from its pin register
     - 133 of 301 ps
     - none, 60 ps left of 193 ps
     - None. The register's offset from the mean arrival is reported.
     - +48.9 and +16.4 ps, registers 17.6 to 21.1 ps before the mean at
       SS; flat +31.7 ps
   * - ``dl_data`` to its pin register
     -
     -
     -
     - +106.6 and +20.2 ps, registers 14.0 to 14.6 ps before the mean at
       SS; flat +11.2 ps

Synthesis at 833 ps, at the highest effort with area first in the
partition, closed every class at placement with more than the plan's 5%, so
no class reached step 2 below. The link paths were the last to close, and
they were closed on the clock tree (`Link registers and partition clock
pins`_).

The classes are closed in the following steps, in this order.

1. Synthesis runs at 833 ps, area first off the short classes and for
   timing on them. Cells are RVT by default, and SLVT only on paths that
   stay short, with a planned share of about 20% against the
   specification's 35%, because SLVT leakage comes out of the power goal.
   Release 1.2 had 10.3% in the partition and 10.7% over the whole tile.
   An SLVT cell has the footprint of its RVT cell, so a swap costs no area.
2. Each class that placement still leaves short is restructured in the RTL
   until placed timing before the clock tree is within 5% of the period
   (42 ps) on every class. Logic moves across the registers that exist, and
   no cycle is added or removed at any port. A register added in one stage
   of a path is taken out of the same path. No multicycle or false path
   inside ``clk`` is added without a proof or an assertion.
3. The clock trees of both levels are built with the partition's trim as in
   release 1.2, and the top's register skew is brought near the
   partition's, because 28 ps of skew is 3.4% of the new period. Release
   1.2 had 28.3 ps in the top and 19.0 ps in the partition (run 26).
4. A class that is still short after routing and its repair returns to
   step 2. It is listed as a miss, with its best figure and its cause, only
   after three such attempts.

Link registers and partition clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link leaves 193 ps at each pin, counted from the mean clock arrival at
the registers, and the flat tile counts that mean over all registers, four
fifths of which lie in the partitions. Two clocking rules of the top follow.

* The registers at the ``dl_*`` and ``ul_*`` pins each get a leaf of their
  own. An input's hold at FF is mended with buffers that cost about 2.5
  times their FF delay at SS, so the ``dl_*`` leaf hangs from an earlier net
  below regular-threshold buffers, whose delay falls further from SS to FF
  than the tree's: it comes about 14 ps early at SS and earlier still at
  FF. The ``ul_*`` leaf is placed early at SS for setup. Both stay within
  20 ps of the mean, inside sign-off's 30 ps of port skew.
* Each partition's clock pin is aimed at the top's mean register arrival
  less the partition's own mean register latency (166.5 ps at SS), so that
  the partitions' registers are clocked with the top's. The two middle
  partitions reach the aim from the tree's first level. The two at the ends
  of the tile lie far from the tree's upper levels and stay 19 and 30 ps
  later, which the flat mean absorbs.

Both rules cost register skew at the top. Sign-off reads 41.9 ps (release
1.2: 28.3 ps), of which the link registers' offsets are the ends; without
them the spread is 33.9 ps at SS and 35.3 ps at FF, against the partition's
12.6 ps. The late end is the parameter fan-out's gated registers at SS and
spare flops on sparse leaves at FF, as in release 1.2.

Power and size at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power rises with the clock, by the factor 941 / 833 = 1.13. Leakage
and the 3.0 mW that sign-off adds to each focus macro do not. Release 1.2's
23.0 mW for the partition and 107.8 mW for the tile (run 26) therefore become
about 25.8 and 120 mW, before the new SLVT leakage and any upsizing. The
goals stay at 30 and 135 mW, since the probe head's thermal budget does not
change with the grade, and leave about 4 and 15 mW. The tile's goal binds
first, because its 15 mW is 3.75 mW for each of the four partitions. The
macros are clocked as in release 1.1, and every power figure rests on their
typical views and is an estimate. Static IR drop rises with the power, and
its shares stay at 2% in the partition and 1% in the top.

The outline cannot grow. Four partitions of 160 um and three channels of
4.16 um take 652.5 um of the tile's 660 um. Utilization at freeze stays at 54%
(release 1.2: 54.3%), and the targets check allows a point either way, so
about 80 um2 of added cell area, under 2% of the partition's cell area, fills
the room that release 1.2 left. Area added on the short classes is therefore
taken back elsewhere, and utilization at freeze is reported after each
synthesis. Spares follow release 1.2's rule (`Spare cells`_), and scan and
clock gating stay as they are.

The levels ``mbf_part`` and ``mbf_tile`` of release 2.0 are built with
every layer new, spares included. Release 2.0 has no change configuration.
