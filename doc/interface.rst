Kerf-MBF interface
==================

Kerf-MBF is the receive micro-beamformer tile of a 2-D matrix-array ultrasound
probe chip. The tile ``mbf_tile`` serves a 16 x 16 patch of elements through
four copies of the partition ``mbf_part``, each of which serves an 8 x 8 patch.
Every element sends one delta-modulator bit every other cycle. The tile delays
every element on its own dynamic-focus pointer, decodes the bits into 14-bit
samples, adds them into sixteen subarray sums, decimates the sums by eight and
sends one 16-bit sample per cycle on the uplink. Focus tables and configuration
arrive as packets on the downlink.

This document gives what is seen at the ports of both levels, and the rules
that a testbench needs to predict every output bit and every output cycle.
Sizes and margins are derived in the plan.

All times are in cycles of ``clk``, which runs at 833 ps (1.2 GHz) in
release 2.0 and ran at 941 ps (1.0625 GHz) up to release 1.2. Every rule and
latency in cycles is the same at both clocks. Cycle numbers count rising
edges. A value "in cycle t" is the value that the rising edge at the end of
cycle t samples. The design has one clock domain and one reset.


Tile ports
----------

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 8 64

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - Clock, 1.2 GHz in operation (1.0625 GHz up to release 1.2), 100 MHz
       in scan shift.
   * - ``rst_n``
     - in
     - 1
     - south
     - Reset, active low, synchronous to ``clk``.
   * - ``fe_data``
     - in
     - 256
     - north
     - Front-end bits. Bit 64p + e is element e of partition p.
   * - ``fe_phase``
     - out
     - 1
     - north
     - Sample phase to the front end.
   * - ``dl_data``
     - in
     - 9
     - south
     - Downlink, one symbol per cycle.
   * - ``ul_data``
     - out
     - 20
     - south
     - Uplink, one word per cycle.
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable. Held low in operation.
   * - ``scan_in``
     - in
     - 20
     - south
     - Scan chain inputs. Chains 4p to 4p + 3 belong to partition p, 16 to 19 to the top.
   * - ``scan_out``
     - out
     - 20
     - south
     - Scan chain outputs, in the same order. Low in the RTL.


Elements and subarrays
----------------------

Within a partition, element e = 8 row + col, with row and col from 0 to 7.
Partition p serves the 8 x 8 patch in patch row p / 2 and patch column p mod 2
of the tile, which matters only to the contents of the focus tables.
The element belongs to subarray s = 2 (row / 4) + (col / 4), where / is
integer division. Stream t = 4p + s of the tile is subarray s of partition p.

The delay line of element e is macro m = 2s + h of its partition, with
h = (col mod 4) / 2, at element slot k = 2 (row mod 4) + (col mod 2). Bit
8k + j of macro word w holds sample 8w + j of slot k.


Reset
-----

The tile's logic is in reset in cycle t when ``rst_n`` was low in cycle t - 1.
The partitions receive a registered copy of the reset, two cycles later than
the top, so each partition is in reset in cycle t when ``rst_n`` was low in
cycle t - 3. Every register of the design has a synchronous reset or is loaded
before it is read. The delay-line and focus-table macros are not reset, and
keep their contents through a reset.

Let t0 be the first cycle after a reset in which ``rst_n`` is high. Then:

* ``dl_data`` is accepted in every cycle in which ``rst_n`` is high, from t0
  on. A symbol in a cycle in which ``rst_n`` is low is ignored, and a packet in
  progress when ``rst_n`` falls is lost.
* ``fe_phase`` is low in every cycle up to t0 + 1, high in t0 + 2, and toggles
  in every cycle after that.
* With r the first cycle in which ``rst_n`` is low, ``fe_phase`` is low from
  cycle r + 1 up to t0 + 1, and ``ul_data`` carries idle words from cycle
  r + 1 until the first frame of the first line after reset.
* Every pending table write, configuration entry and line load is lost.
  The control word returns to its reset value and no line runs until the
  next line start.

A reset in mid-traffic therefore behaves exactly as a reset at power-up,
except that the macros keep their contents.


Front end
---------

The front end presents a new 256-bit vector at ``fe_data`` in every cycle in
which ``fe_phase`` is high, and holds it for the following cycle. The first
vector after reset, presented in cycle t0 + 2, is sample 0, and each later one
increments the sample index by one. The element rate is therefore one sample
every two cycles (600 MS/s at 1.2 GHz, 531 MS/s at 1.0625 GHz).

The input delay of ``fe_data`` is 425 ps. The partitions take each vector
into their delay lines one cycle after it is presented, in the sample's write
cycle. Samples 0 to 6 of a macro word wait in a write buffer, and the whole
word is written into its macro in the write cycle of its sample 7, together
with that sample. Vectors presented in other cycles are never read.


Downlink
--------

``dl_data[8]`` is set for a control symbol and clear for a data symbol. A
control symbol starts a packet. Its bits 7 to 4 give the packet type and bits
3 to 0 its argument. The packet then takes the number of data symbols that its
type gives, in consecutive cycles, with the payload in bits 7 to 0.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 62

   * - Type
     - Packet
     - Data symbols
     - Content
   * - 0
     - idle
     - 0
     - No effect. Ends any packet in progress.
   * - 1
     - configuration
     - 2
     - Argument: register number. Data: value bits 7 to 0, then 15 to 8.
   * - 2
     - table write
     - 49
     - Argument: ignored. Data: table address, then bytes 0 to 47 of the
       384-bit table word, byte i holding bits 8i + 7 to 8i.
   * - 3
     - line start
     - 0
     - Argument: line number, 0 to 15.
   * - 4
     - forward
     - 13
     - Argument bits 1 to 0: partition; bits 3 to 2 ignored. Data: the entry
       address in bits 3 to 0 (bits 7 to 4 ignored), then bytes 0 to 11 of the
       96-bit entry, byte i holding bits 8i + 7 to 8i.
   * - 5 to 15
     - unknown
     - none
     - The control symbol and every data symbol up to the next control
       symbol are ignored.

A packet takes effect only when its last symbol has been received. The
following cases are malformed and leave no trace:

* A control symbol that arrives before the open packet has all its data
  symbols truncates that packet, which is dropped. The new control symbol
  starts a packet of its own.
* A data symbol that arrives while no packet is open is ignored.
* A line-start symbol that is dropped by the hold-off (see below) still
  truncates an open packet, like any control symbol.
* A packet of an unknown type is ignored, with all its data symbols.

The downlink input delay is 612 ps, so the first register is placed at the
pin, and decoding starts in the next cycle.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 64

   * - Register
     - Name
     - Reset
     - Function
   * - 0
     - control
     - 0x5004
     - Partition control word, forwarded to every partition as a type 2 entry.
   * - 1 to 15
     - none
     -
     - Accepted and ignored.

.. list-table:: Control word
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Function
   * - 3:0
     - ``leak``
     - Leak shift L of every accumulator. 0 turns the leak off.
   * - 13:4
     - ``step``
     - Accumulator step size, unsigned.
   * - 14
     - ``enable``
     - 1: accumulators run. 0: every accumulator is held at zero and every
       sum is zero, with ``sum_valid`` unchanged.
   * - 15
     -
     - Reserved, ignored.

The reset value gives L = 4, a step of 256 and the accumulators enabled.

Focus tables
~~~~~~~~~~~~

The focus tables hold 256 words of 384 bits. Address 16 l + g holds element
group g of line l. Bits 96p + 95 to 96p of a word are the field of partition p,
and bits 24j + 23 to 24j of a field are slot j, the parameter entry of the
element in row 4 (j / 2) + g / 4 and column 4 (j mod 2) + 2 (g mod 2) +
(g / 2) mod 2 of that partition. The four elements of a group therefore lie in
the four subarrays, and consecutive groups alternate between the two macros of
each subarray.

.. list-table:: Parameter entry
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Function
   * - 8:0
     - ``delay``
     - Initial delay in samples, unsigned.
   * - 23:9
     - ``rate``
     - Read-pointer slope beyond the nominal, signed, in units of 2^-16
       sample per sample. A positive rate shortens the delay.

A table write that ends in cycle w (its last data symbol at ``dl_data``) writes
the word in cycle w + 1. A line start whose symbol arrives in cycle w + 1 or
later reads the new word. A write can never meet a line-start burst: the
table-write packet occupies the downlink for 50 cycles, longer than a burst
of 16, and a line-start symbol inside it truncates it.

The focus macros are not reset. A line start that reads a word that was never
written gives unknown parameters, so every word must be written before a line
start reads it.

Line start
~~~~~~~~~~

Let cycle 0 be the cycle in which an accepted line-start symbol for line l is
at ``dl_data``. The tile then reads groups 0 to 15 of line l in cycles 1 to
16 and delivers them to all four partitions, group g at each partition's
parameter port in cycle 3 + g, with type 1 for group 15. The partitions then
commit the line together in cycle C, the first cycle from cycle 23 on in which
``fe_phase`` is high. C is therefore 23 or 24, within the limit of 24 cycles
from the line-start packet to every element running on its new delays.

Cycle C is the time origin of line l. W0, the index of the sample that the
front end presents in cycle C, is the line's origin sample.

A line-start symbol that arrives in cycles 1 to 24 of another line start is
dropped, so that no load can overlap the commit before it. A line-start symbol
in cycle 25 or later is accepted, whether the previous line has produced
output or not.

Parameter-bus entries
~~~~~~~~~~~~~~~~~~~~~

A configuration packet for register 0 makes a type 2 entry with
``prm_addr`` = 0 and ``prm_data[15:0]`` equal to the value and the rest zero,
for all four partitions. ``prm_type``, ``prm_addr`` and ``prm_data`` are
defined only with ``prm_valid`` high. A forward packet makes a type 3 entry on the bus of the partition
that it names, with its address and data. Both wait in one pending entry
buffer. An entry whose packet ends in cycle w reaches the partitions' ports in
cycle w + 3 if no burst entry occupies the bus then, otherwise in the first
cycle after the burst. The buffer holds an entry from cycle w + 2 up to
the cycle before it reaches the ports. A packet that ends in cycle w' while
the buffer holds an entry in cycle w' + 1 is dropped. Entries leave in packet
order.

A type 2 entry that reaches a partition's port in cycle t takes effect at the
first commit C with C >= t + 2. A type 3 entry at address 0 writes the
dead-element mask of its partition (see `Dead-element mask`_).


Dead-element mask
~~~~~~~~~~~~~~~~~

Probe manufacturing test marks elements whose transducer or front end is
faulty, so that they add nothing to the image.

Each partition keeps a pending mask and an active mask of 64 bits, bit e for
element e of the partition (``fe_data`` bit 64p + e of the tile). A set bit
masks the element.

* Writing: a forward packet (type 4) to partition p with entry address 0 makes
  a type 3 entry on partition p's bus with ``prm_addr`` = 0; data bytes 0 to 7
  of the packet are mask bits 63 to 0, byte i holding bits 8i + 7 to 8i
  (``prm_data[63:0]``). ``prm_data[95:64]`` is ignored. The entry replaces the
  whole pending mask. A type 3 entry at any other address is reserved and
  changes nothing. Only the partition that the packet names changes.
* Taking effect: a type 3 entry at address 0 that reaches a partition's port in
  cycle t takes effect at the first commit C with C >= t + 2, the same rule as
  a type 2 entry: the commit copies the pending mask into the active mask. The
  running line keeps the mask that it was committed with, so a mask written in
  mid-line changes nothing until the next line's commit, and a line that is
  never followed by another keeps its mask.
* Masked element: for the whole line, the element's accumulator is held at
  zero, so y[n] = 0 in every update n, and the element adds nothing to its
  subarray's sums. Its delay engine steps as usual, and its delay line is
  written as usual, so that clearing its bit at a later commit gives the
  element's normal output from that line on.
* A subarray whose 16 elements are all masked gives sums of 0. Validity is
  unchanged: ``sum_valid`` and the frames follow the same rules as without a
  mask, so the subarray's stream carries sample words of value 0 (bit 19 set,
  bits 15 to 0 zero) in every frame of the line.
* Reset: both masks are cleared (every element live) while the partition is in
  reset. An entry that reaches the port in a cycle in which the partition is
  in reset is ignored, as are all entries then.
* The mask does not change the enable bit of the control word: with
  ``enable`` clear every element's accumulator is held at zero, masked or not.

Meeting other requests on the same bus:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Mask entry and line-load entries
     - Never in one cycle: a forward packet's entry waits for the first cycle
       without a burst entry (`Parameter-bus entries`_). An entry that reaches
       the port between group 0 and the commit takes effect at that commit if
       it arrives by cycle C - 2, else at the next one.
   * - Mask entry in the cycle of a commit, or in the cycle before
     - The running line keeps its mask. The entry takes effect at the next
       commit.
   * - Mask entry and type 2 entry
     - Never in one cycle (one entry buffer). Each takes effect at the first
       commit at least two cycles after it reaches the port; the two are
       independent.
   * - Two mask entries before one commit
     - The later one replaces the earlier one; the commit takes the later.
   * - Mask entry and reset
     - An entry in a cycle in which the partition is in reset is ignored, and
       a reset clears a mask already written. An entry that reaches the port
       in the partition's first cycle out of reset is accepted.


Element processing
------------------

Every element of a running line is updated once per update period of
64 / LANES cycles. At LANES = 32, update n of every element takes place in
cycle C + 2n or C + 2n + 1, and consumes one sample nominally. At LANES = 16,
update n takes place in cycles C + 4n to C + 4n + 3 and consumes two samples
nominally. Let N = 32 / LANES be the nominal count.

Delay engine
~~~~~~~~~~~~

Each element keeps a read pointer rp, a phase fraction f of 16 bits and its
delay d. With the entry's ``delay`` and ``rate`` fields:

* At the commit, d[0] = min(max(``delay``, 32), 480), rp[0] = W0 - d[0] and
  f[0] = 0.
* At update n, let x = f[n] + N ``rate``. The update consumes k = N + 1
  samples if x >= 65536 (a skip), k = N - 1 if x < 0 (a repeat) and k = N
  otherwise. f[n + 1] = x mod 65536.
* If N - k would take the delay d[n + 1] = d[n] + N - k below 32 or above 480,
  k = N instead. f[n + 1] is the same either way.
* The update consumes samples rp[n] to rp[n] + k - 1, and rp[n + 1] =
  rp[n] + k.

Because the magnitude of N ``rate`` is below 65536, one update has at most one
skip or repeat. The delay limits of 32 and 480 samples keep every sample that
an element reads inside the written part of its 512-sample delay line, with
the prefetch's margins (see the plan). A delay-line read and the write of the
same word never fall in one cycle for an element within these limits.

Accumulator
~~~~~~~~~~~

Each element has a 14-bit signed accumulator a, cleared at the commit. For
each consumed sample b, in order:

    a = sat14(a - (a >>> L) + (b ? step : -step))

where >>> is an arithmetic shift, the leak term is zero when L = 0, and sat14
limits the result to -8192 to 8191. The element's output y[n] is the
accumulator after update n. An update that consumes no sample (a repeat)
leaves y[n] = y[n - 1], so the decoder stays in step with the modulator.
With the enable bit clear, y[n] = 0.

Subarray sums
~~~~~~~~~~~~~

Sum n of subarray s is the sum of y[n] over its 16 elements, an 18-bit signed
value that never overflows.

Sum n is valid when every element of the partition has made update n before
the line stops and the delay lines are full. The line stops in the cycle after
the next load's group 0 reaches the partition (cycle 4 of the next line
start), and no update takes place from then until the next commit. An update
counts only if the line has not stopped by the last cycle of its update
period, C + 2N n + 2N - 1. With P0' the cycle in which the next load's group 0
reaches the partition (cycle 3 of the next line start), sum n is therefore
valid exactly when

    W0 + N n >= 512   and   C + 2N n + 2N - 1 <= P0'

The first condition is the fill after reset: the delay lines are full once
sample 511 has been written, and every earlier update leaves the accumulators
clear, while the delay engines step as usual. Accumulation starts from zero at the first valid sum, n0. Sums whose
output cycle falls after a reset are lost.


Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 8 64

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - Clock.
   * - ``rst_n``
     - in
     - 1
     - south
     - Reset, active low, registered once inside.
   * - ``fe_phase``
     - in
     - 1
     - south
     - The tile's ``fe_phase`` one cycle late, so first high in the
       partition's first cycle out of reset (the tile's t0 + 3) and then
       toggling in every cycle. In a cycle with ``fe_phase``
       high the partition takes the ``fe_data`` of the cycle before into its
       delay lines. The partition relies on this pattern.
   * - ``fe_data``
     - in
     - 64
     - north
     - Front-end bits, element e on bit e.
   * - ``prm_valid``
     - in
     - 1
     - south
     - Marks an entry on the parameter bus.
   * - ``prm_type``
     - in
     - 2
     - south
     - Entry type.
   * - ``prm_addr``
     - in
     - 4
     - south
     - Group number, or the entry address of a type 3 entry.
   * - ``prm_data``
     - in
     - 96
     - south
     - Entry data.
   * - ``sum_data``
     - out
     - 36
     - south
     - Bits 17 to 0: sum of subarray 2q. Bits 35 to 18: sum of subarray
       2q + 1.
   * - ``sum_valid``
     - out
     - 1
     - south
     - Marks a valid pair.
   * - ``sum_pair``
     - out
     - 1
     - south
     - The pair number q.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - south
     - Scan. ``scan_out`` is low in the RTL.

.. list-table:: Parameter bus entries
   :header-rows: 1
   :widths: 10 90

   * - Type
     - Meaning
   * - 0
     - Entries of group ``prm_addr`` for slots 0 to 3, in ``prm_data`` bits
       24j + 23 to 24j. A group 0 entry starts a load.
   * - 1
     - The same as 0, for group 15, and then the commit.
   * - 2
     - Control word in ``prm_data[15:0]``. ``prm_addr`` and
       ``prm_data[95:16]`` are ignored.
   * - 3
     - The dead-element mask in ``prm_data[63:0]`` at ``prm_addr`` = 0. Other
       addresses are reserved and ignored (`Dead-element mask`_).

A load is sixteen entries in consecutive cycles, groups 0 to 15 in order, with
type 1 for group 15. The top never sends any other sequence, and a partition
that receives one gives undefined delays until the next complete load. With
group 0 at the port in cycle P0, the commit is the first cycle from P0 + 20 on
in which the partition's ``fe_phase`` input is low.

The partition is in reset in the cycle after its ``rst_n`` input is low. It
ignores ``prm_valid`` and writes no sample in that cycle, and ``sum_valid`` is
low. Its control word returns to 0x5004.

At LANES = 32, sum n of subarrays 0 and 1 leaves the partition with
``sum_pair`` = 0 in cycle C + 2n + 6, and sum n of subarrays 2 and 3 with
``sum_pair`` = 1 in cycle C + 2n + 7. At LANES = 16 the pairs leave in cycles
C + 4n + 8 and C + 4n + 9. ``sum_valid`` is high exactly in the cycles of valid
sums. In other cycles ``sum_data`` is undefined and ``sum_pair`` is low,
except in the first cycle of a reset, in which ``sum_pair`` is 1 if a pair-1
sum was due in that cycle. ``sum_pair`` is meaningful only with ``sum_valid``.
The path from an element's sample leaving its prefetch slice to its sum at
the port is given in `Latencies`_.


Uplink
------

The top decimates each of the 16 streams in a second-order CIC filter with a
decimation of eight and a differential delay of one, and sends the results in
frames of 16 words, one word per cycle.

.. list-table:: Uplink word
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Content
   * - 15:0
     - Sample of stream k in word k of a frame, bits 23 to 8 of the filter
       output.
   * - 16
     - Frame sequence bit: every word of frame k carries k mod 2, where k
       counts the frames sent since the last reset, from 0 and across line
       boundaries.
   * - 17
     - Set on every word of the first frame of a line.
   * - 18
     - Set on word 0 of every frame.
   * - 19
     - Set on every sample word. An idle word is all zeros.

For stream t, with x[i] the i-th valid sum of the line (i = n - n0, sign
extended to 24 bits), all arithmetic modulo 2^24 and every register zero at the
line's first valid sum:

* i1[i] = i1[i - 1] + x[i] and i2[i] = i2[i - 1] + i1[i].
* v[m] = i2[8m + 7], c1[m] = v[m] - v[m - 1] and c2[m] = c1[m] - c1[m - 1],
  with v[-1] = c1[-1] = 0.
* Frame m carries c2[m][23:8] of every stream.

Word 0 of frame m leaves in cycle C + 2N (n0 + 8m + 8) + 16, eleven cycles
after the pair-1 sums of its last sample leave the partitions. At LANES = 32
that is C + 2 n0 + 16m + 32, and the frames of a line follow each other with
no gap, which is one sample per cycle (1,000 samples per thousand cycles). A frame is sent only when all eight
of its sums were valid. The partial window of a stopped line is discarded,
and the next line starts from zero. ``ul_data`` has an output delay of
612 ps and comes straight from a register.

The frame sequence bit lets a receiver see a lost or repeated frame. Two
frames in a row with the same bit 16 mean that one was lost or sent twice, at
a line boundary too. The count is kept in one register of the framer that
reset clears and every frame start inverts, and a frame that is not sent is
not counted. The bit is part of the design's RTL from release 2.0 on.
Release 1.1 and release 1.2's base tile sent 0 in bit 16, and release 1.2
added the bit to its changed tile in metal alone, with the same latency,
throughput and other bits.

.. list-table:: Frame sequence bit
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - First frame after reset
     - Bit 16 is 0 on all 16 words (frame 0).
   * - Idle word, after an odd or an even number of frames
     - All zeros, bit 16 too. The count holds through idle cycles.
   * - Line stopped in mid-frame
     - The partial frame is not sent and not counted; the next frame sent,
       in this line or the next, carries the next value.
   * - Line start after an odd number of frames
     - The first frame of the new line carries 1 (bit 17 set too).
   * - Line start after an even number of frames
     - The first frame of the new line carries 0 (bit 17 set too).
   * - Reset in mid-frame
     - The uplink is all zeros from the cycle after ``rst_n`` is sampled
       low; the rest of the frame is not sent, and the count restarts, so
       the first frame after reset carries 0.


Latencies
---------

These are the latencies of the design as built, in cycles, the same at both
clocks. The testbench checks every uplink word in the cycle that the rules
above give, and it and the partition's unit test print the figures named
below.

.. list-table::
   :header-rows: 1
   :widths: 44 24 32

   * - Path
     - Cycles
     - Figure
   * - Element's sample leaving its prefetch slice to its sum at the
       partition port
     - 7 at LANES = 32 (9 at LANES = 16), limit 10
     - ``element_to_sum_cycles`` of the partition's unit test
   * - Line-start symbol at ``dl_data`` to the commit, every element running
       on its new delays
     - 23 or 24, limit 24
     - ``line_start_cycles``
   * - Commit to word 0 of the line's first frame
     - 2 n0 + 32 at LANES = 32
     - ``element_to_uplink_cycles``

They are the built figures, not the budgets of the plan before its first
review (plan, section 1.2 GHz speed grade), and leave no allowance. A stage
added on any of these paths moves the uplink words and fails the testbench.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Table write against a line-start burst
     - Cannot happen. A line-start symbol inside a table-write packet
       truncates it, and a burst ends long before a later table write does.
   * - Table write ends before a line-start symbol
     - The burst reads the new word.
   * - Line start during a burst or before its commit
     - Dropped (cycles 1 to 24 after the accepted line start).
   * - Configuration or forward entry against a burst
     - The entry waits for the first cycle without a burst entry.
   * - Second configuration or forward packet while an entry waits
     - The second packet is dropped.
   * - Delay-line read and write of one word
     - Never in one cycle within the delay limits. The macro model returns
       the old word if it happens. Between reads the macro and its model hold
       the last word read.
   * - Packet during reset
     - Ignored. Symbols count from t0.
   * - Packet in the first cycle after reset (t0)
     - Accepted. A line start at t0 reaches the partitions in t0 + 3, the
       first cycle out of their reset.
   * - Control symbol inside a packet
     - The open packet is dropped and the new one starts.
