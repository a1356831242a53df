Reference model
===============

``model/mbf_model.py`` is a bit-true model of the tile at the level of the
interface specification (``doc/interface.rst``). From a reset history, the
downlink symbols of every cycle and the front-end samples it gives the
uplink word of every cycle. It follows the specification's rules directly
and shares no code with the RTL or the testbench. It needs Python 3.11 and
NumPy only.

Levels
------

The model can be entered at four levels. Each level is built from the one
below it.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Entry
     - Function
   * - ``TileModel.run``
     - Tile. The model is made with the front-end samples (or the vectors
       by the cycle in which they are presented). Inputs of a run are a dict
       from cycle to downlink symbol, the set of cycles in which ``rst_n``
       is low and the last cycle to model. Cycles
       count from t0 of the first reset. Returns a dict from cycle to uplink
       word (idle words are left out). ``bus_entries`` lists the type 2 and
       type 3 parameter-bus entries with their port cycles, ``log`` the line
       starts, commits, origins and dropped packets.
   * - ``PartitionModel.run``
     - One partition from the values at its input ports in every cycle.
       Returns a dict from cycle to (``sum_pair``, ``sum_data``) for every
       cycle in which ``sum_valid`` is high.
   * - ``LineRun``
     - One partition running one line from its commit: the step counts
       k[n], delays d[n] and read pointers rp[n] of every element, the
       element outputs y[n], the subarray sums and ``consumed(element, n)``,
       the samples that update n consumes.
   * - ``delay_engine``
     - The delay engines alone, for any number of elements, at LANES = 16
       or 32.

Decoding, the focus-table layout, the commit cycle C, the origin W0, the
delay-line fill rule, the stop at the next load and the CIC decimators
(``cic``, with ``cic_direct`` as the equivalent 15-tap FIR) are modelled as
the specification states them. The front-end file is indexed by the sample
number modulo its length, and the sample number restarts at 0 after every
reset.

Bit 16 of a sample word is the frame sequence bit. After each epoch's lines
are modelled, the epoch's frames are numbered in the order in which they
are sent, from 0 at its reset and across line boundaries, and every word of
frame k gets k mod 2. A partial window is never a frame, and a frame cut by
a reset keeps the words sent before it. ``TileModel(...,
frame_sequence=False)`` gives the base function, in which bit 16 is 0.

Cross-check against a bench trace
---------------------------------

``tests/crosscheck.py`` runs the tile model on a trace that the tile
testbench prints with ``+trace`` and compares every uplink word::

    python3 tests/crosscheck.py TRACE tests/cases/workload/fe.hex

.. list-table:: Trace records
   :header-rows: 1
   :widths: 24 76

   * - Record
     - Meaning
   * - ``DL <cycle> <hex>``
     - Symbol at ``dl_data`` in the cycle. A cycle without a record carries
       0x000.
   * - ``UL <cycle> <hex>``
     - Word at ``ul_data`` in the cycle. A cycle without a record is taken
       as an idle word.
   * - ``RST <cycle>``
     - ``rst_n`` is low in the cycle. ``RST <first> <last>`` gives a range.
   * - ``FE <cycle> <hex>``
     - Optional. The 256-bit vector presented at ``fe_data`` in the cycle.
       When the trace has these records, they replace the vectors file.

Cycles count from t0 of the first reset. Blank lines and lines that begin
with ``#`` are skipped, and any other line that does not parse ends the run
with exit code 1. With ``--log`` the records are taken out of a whole bench
log and other lines are skipped, but a record that does not parse still
fails. Every cycle from 0 to the last cycle of the trace is compared. The result is ``MATCH <n> words compared, <m> sample words`` with
exit code 0, or the first mismatching cycle with the expected and the traced
word, the line, frame and stream of the expected word and the model's log,
with exit code 1. A line start that reads a focus-table word never written
is also a failure. ``--lanes 16`` selects the LANES = 16 timing and
``--expected FILE`` writes the model's uplink words as ``UL`` records. A
run whose front-end vectors are not known can be checked with
``--flags-only``, which compares which cycles carry sample words and their
bits 19 to 16, but not the samples. The model gives the frame sequence bit
unless ``--base`` is given, which a trace of the testbench compiled without
``MBF_FRAME_SEQ`` needs.

Workload
--------

``model/make_cases.py`` writes the workload of the tile testbench into
``tests/cases/workload``::

    python3 model/make_cases.py --out tests/cases/workload --seed 2

``table.hex`` holds the 256 focus-table words for 16 receive lines, address
0 first, one word of 96 hex digits per line with bit 383 leftmost.
``fe.hex`` holds 4,096 front-end samples, sample 0 first, one 256-bit vector
of 64 hex digits per line with bit 255 leftmost. The first line of each file
is a comment with the command that made it.

.. list-table:: Workload geometry
   :header-rows: 1
   :widths: 36 64

   * - Quantity
     - Value
   * - element pitch
     - 150 um, 48 x 48 elements, the tile is the middle tile of the first
       tile row (centre 2.4 mm off the array centre)
   * - partition patch
     - partition p at patch row p / 2 and column p mod 2
   * - sample rate, sound speed
     - 531.25 MS/s, 1540 m/s. The table was computed for the 1.0625 GHz
       clock and is kept for the 1.2 GHz grade, since the tile works in
       samples and cycles, so its geometry in millimetres is that of the
       old sample.
   * - line directions
     - steering of -8, -3, 3 and 8 degrees on each axis
   * - focus at the line origin
     - 8, 12, 16 and 22 mm (lines 0 to 3, 4 to 7, 8 to 11, 12 to 15)
   * - delays
     - 280 samples at the tile centre plus each element's focusing delay,
       33 to 441 samples in the table
   * - rates
     - minus the slope of the focusing delay over the first 1,024 samples,
       -1660 to 890 (at most 0.025 sample per sample)
   * - echoes
     - five point targets between 15.8 and 20.2 mm, 5 MHz tone with a
       Gaussian window of 120 ns, amplitude 0.30 to 0.45
   * - modulator
     - second order, one bit, NTF (1 - z^-1)^2, with noise of 0.01 rms
       and a small dither

Sample 0 is taken 19.5 us after the transmit, when echoes from 15 mm
arrive. The two files take 291 kB.

Skip-aware decoding
-------------------

Delta-sigma modulation lets a beamformer apply its delays as cycle delays
on the undecimated bitstream, but dynamic focus then repeats or drops bits.
A decoder that takes one bit per output sample no longer stays in step with
the modulator, its noise shaping is lost and quantization noise folds into
the signal band ("Ultrasonic Beamforming with Delta-Sigma Modulators",
sections 3.2 and 4; "Sigma-Delta Beamformers for Medical Ultrasound",
sections 4.10 and 5.1). The accumulator of the tile applies every consumed
bit once, two in a skip and none in a repeat, so that it decodes the
modulator's own bitstream.

``model/analysis.py`` measures both decoders on one element. A train of
echoes (5 MHz, Gaussian window of 120 ns, amplitude 0.5) is modulated by the
second-order modulator of the workload and read by the delay engine of the
model at a constant rate for 16,384 updates, with the delay-line limits
removed so that fast rates run the whole record. Both decoders use the
reset control word (leak shift 4, step 256). Each output is compared with
the same decoder fed with the analog input instead of the bits, and the SNR
is the ratio of signal to error energy between 2.5 and 7.5 MHz::

    python3 model/analysis.py --updates 16384 --seed 1

.. list-table:: In-band SNR of one element
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Rate
     - Sample per sample
     - Skips or repeats per 1,000 samples
     - Skip-aware (dB)
     - One bit per update (dB)
     - Loss (dB)
   * - 0
     - 0
     - 0
     - 46.5
     - 46.5
     - 0.0
   * - +16
     - 0.00024
     - 0.2
     - 46.1
     - 35.0
     - 11.2
   * - +64
     - 0.00098
     - 1.0
     - 45.4
     - 28.6
     - 16.8
   * - -64
     - -0.00098
     - 1.0
     - 45.8
     - 28.2
     - 17.6
   * - +256
     - 0.0039
     - 3.9
     - 43.5
     - 21.9
     - 21.6
   * - -256
     - -0.0039
     - 3.9
     - 43.8
     - 21.9
     - 21.9
   * - +1024
     - 0.0156
     - 15.6
     - 39.7
     - 15.5
     - 24.2
   * - +1664
     - 0.0254
     - 25.4
     - 38.0
     - 13.4
     - 24.6
   * - -1664
     - -0.0254
     - 25.4
     - 38.1
     - 13.3
     - 24.7
   * - +4096
     - 0.0625
     - 62.5
     - 34.4
     - 10.5
     - 23.8

The workload's rates reach 0.025 sample per sample, so the realistic range
is the upper half of the table. A single repeated or dropped bit in 4,000
samples already costs the one-bit decoder 11 dB, and from one event in 100
samples the loss settles near 24 dB.

The skip-aware outputs equal, in every one of the 16,384 updates of every
rate, the accumulator run over the unbroken bitstream and read at the
pointer, so the decoder stays in step with the modulator. Its remaining
loss with rate comes after decoding: the leaky accumulator is a first-order
low-pass filter, and holding or merging its output samples folds part of
its residual out-of-band noise into the band. Another seed gives the same
figures within 1.3 dB.

Unit tests
----------

``tests/run_unit.py`` runs the model's own checks and the unit tests of RTL
blocks, each against the model. It runs each bench in the simulator, with
its products in ``build/unit_sim``, prints ``PASS`` or ``FAIL`` per test and
``N passed, N failed`` at the end, and exits with 1 on any failure. ``make
unit`` passes it the simulator's command line (see ``tools/``); the script
stops without it. The clock-gate cell is simulated with the project's model
in ``tb/``.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Test
     - Checks
     - Bad input used and the failure it gave
   * - ``model``
     - The model's self-checks (``tests/test_model.py``): delay engine
       against a plain transcription of the rule and its invariants
       (rp[n] + d[n] = W0 + N n, limits, clamps), accumulator against the
       rule with leak, saturation and enable, CIC against the FIR,
       focus-table groups, downlink decoding of malformed packets, line
       timing, the partition model against the tile model, the frame
       sequence bit across lines stopped after 4 and 3 frames and across a
       reset in frame 2, and the base function.
     - A leak term applied at leak shift 0 (a - a, not 0): ``1023 != 8191
       : control 0x7ff0 update 999``. The frame count restarted on each
       line: ``[(1356, 0), (1442, 0), (1516, 0)] != [(1356, 0), (1442, 0),
       (1516, 1)]``.
   * - ``delay_engine``
     - ``mbf_delay_engine`` at LANES = 32 and 16 on the same cases: every
       step count and delay of 34 cases equal to the model, among them a
       rate of 4096 over 2,048 samples, which must move the delay by 128
       samples at both, initial delays outside 32 to 480 and rates that
       drive the delay into both limits.
     - The engine adding ``rate`` once per update at LANES = 16: ``LANES 16
       case 0 (delay 256, rate 4096) update 7: count 2 delay 256, model 3
       255``.
   * - ``macros``
     - ``fakeregfile_64x64``: ones, then zeros through the mask, zeros read
       back, masked-off bits kept, read during write returns the old word,
       4,000 random masked accesses. ``fakeram_256x128`` (no mask): the same
       without the mask, and no access without chip enable.
     - A write that ORs into the old word: ``regfile masked-off bits kept:
       read ffffffffffffffff, expected ff00ff000f0f7ffe``.
   * - ``tile_forward``
     - The tile with every ``mbf_part`` replaced by
       ``tests/unit/mbf_part_probe.sv``: a forward packet for partition 2
       appears as one type 3 entry with its address and data on partition
       2's bus in cycle w + 3 and on no other bus. Forwards to every
       partition (argument bits 3 to 2 set) and a configuration packet are
       compared with the model's entry list.
     - Partition 0's fan-out also fed by partition 2's entry strobe:
       ``unexpected [(23, 0, 3, 11, ...), (86, 0, 3, 5, ...)]``.
   * - ``partition``
     - ``mbf_part`` alone at LANES = 32 and 16, driven as in the tile: three
       complete loads (one during the delay-line fill, one with clamps),
       control entries before the commit and one cycle too late, a type 3
       entry. Every cycle of the sum port equal to the model, and the
       latency from the cycle in which a sample leaves the prefetch slice
       (C + 2n) to its pair 1 at the port printed as ``FIGURE
       element_to_sum_cycles``. It fails above 10 or when it differs from
       C + 2n + 7 (C + 4n + 9 at LANES = 16).
     - A decoder that applies one bit per update: ``LANES 32: sum port in
       cycle 1034 is (0, 134478848), model (0, 68652628752)``.
   * - ``write_buffer``
     - ``mbf_part`` at LANES = 32 and 16 with new random ``fe_data`` in every
       cycle: after every clock edge all 64 words of all eight delay-line
       macro models equal the words that the interface's rule predicts, over
       more than one pass of the line and across seven resets in mid-word,
       one at each column 1 to 7. Each macro's write clock rises once per
       word and never with the write enable low, the read clock never with
       the read enable low, and no column clock rises in a cycle of the
       write clock.
     - Column gates opened one cycle late: ``macro 0 word 0 holds
       e23b1a83c0f8f9e3, expected 8f492adca793a4cc``. Sample 7 taken from a
       register: ``differs in 0000008000000000``. The write clock not gated:
       ``1 write clocks at the edge, expected 0``. A word write also in the
       cycle of sample 6: ``macro 0 column 6 clocked with the write port``.
   * - ``write_pointer``
     - ``mbf_write_pointer`` alone, at two seeds, with ``fe_phase`` in the
       front end's pattern, steady, sparse and dense, random during resets,
       and high or low in the first cycle after each. In every cycle
       ``column_load`` and ``word_write`` are compared with a count of the
       write cycles since reset: only the gate of the sample's column is
       open in a write cycle, and all are closed in any other cycle,
       reset with ``fe_phase`` high included. ``pointer``,
       ``write_address`` and ``full`` are compared as well. Fifteen resets
       fall at all eight columns, and the longest run of 1,100 samples
       wraps the pointer twice.
     - Column gates without the write enable, which leaves the stored
       words unchanged: ``seed 1 cycle 0: word_write and column_load
       00000001, expected 00000000, with rst 1 fe_phase 0 after 0
       samples``. The word write without it: ``word_write and column_load
       10000000, expected 00000000, with rst 0 fe_phase 0 after 23
       samples``.
   * - ``mask_reset``
     - Two ``mbf_part`` copies on the same inputs at LANES = 32 and 16. One
       commits a dead-element mask, both are reset in mid-line and then run
       the same loads without a mask entry. Before the reset the masked
       copy's sums differ in every valid cycle. After it ``sum_valid`` and
       ``sum_pair`` are equal in every cycle, ``sum_data`` in every valid
       cycle, every element moves again and both masks read zero.
     - The pending mask's gate without the reset in its enable: ``pending
       mask of A is 800120400f0f0f0f after the reset``. The active mask's
       gate without it: ``active masks of A's slices are 810800100000ffff
       after the reset``.
   * - ``macro_hold``
     - Through ``mbf_rf64x64`` and ``mbf_ram256x128``, with ``scan_en`` low
       and high: a word read, then 40 idle cycles of the read port while
       other words and the read word itself are written and the address
       moves. The read data hold the word read, and the next read returns
       the new word.
     - A register-file model that updates its read data on every read
       clock: ``register file rdata 39b80d3c4c77d5bd in idle cycle 1 after
       the read of word 26``. The same for the focus macro's model.

The cross-check was seen to fail on a trace with one sample word replaced
by an idle word (``MISMATCH in cycle 2000: expected sample 0xfb7e, trace has
idle``) and on a line that does not parse.

.. list-table:: Results on the RTL
   :header-rows: 1
   :widths: 30 70

   * - Test
     - Result
   * - ``delay_engine``
     - Rate 4096 over 2,048 samples moves the delay from 256 to 128 at
       LANES = 32 (2,048 updates) and at LANES = 16 (1,024 updates);
       57,552 and 28,880 updates equal to the model.
   * - ``macros``
     - 8,010 reads checked.
   * - ``tile_forward``
     - 5 forward and 4 control entries equal to the model.
   * - ``partition``
     - 2,326 (LANES = 32) and 1,160 (LANES = 16) valid sum pairs equal to
       the model. ``element_to_sum_cycles`` is 7 at LANES = 32 and 9 at
       LANES = 16.
   * - ``write_buffer``
     - 2,865,152 word comparisons at each of LANES = 32 and 16, 344 words
       written with one write clock each, seven resets in mid-word.
   * - ``write_pointer``
     - 2,382 write cycles at each seed, in 4,252 and 7,361 cycles, with
       every gate compared in every cycle.
   * - ``mask_reset``
     - 4,624 (LANES = 32) and 4,046 (LANES = 16) checks. ``sum_data`` of the
       two copies differs in 1,125 cycles after the reset in which neither
       ``sum_valid`` is high, since the sum registers have no reset, which
       the interface allows.
   * - ``macro_hold``
     - 1,824 idle cycles held, 144 reads and 1,476 writes checked.
   * - cross-check, workload run of the tile testbench
     - ``MATCH 12039 words compared, 10311 sample words``, with the frame
       sequence bit on the changed framer and with ``--base`` on the base
       framer.
   * - cross-check, other runs of the tile testbench
     - Every run but latency with ``+fe_file``, so that all 20 bits are
       compared, and latency with ``--flags-only``, in both functions as
       above. All match, 2,061 to 8,824 words a run. Each trace compared
       with the other function's model fails at the first frame with bit
       16 set (``MISMATCH in cycle 1672: expected sample 0x006e (word 0),
       trace has sample 0x006e (sequence bit, word 0)``).
