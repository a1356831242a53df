Design review
=============

The plan was reviewed twice against the requirements, and each later change
of the architecture once, by working concrete cases through it: area and pins
against the floorplan, timing budgets across levels and corners, the clock and
power plans, and the design's own hazards. Each fault below comes with the
case that shows it, its fix, and the test or run that covers it. Bench runs
are named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At a commit the prefetch slices still hold words at the old pointer.
       With an 8-cycle rotation, the last element of a macro gets its first
       new bit at cycle 31 after the line-start packet, against the limit of
       24, and old-line bits reach the cleared accumulators.
     - high
     - Start pointers are computed as each entry arrives, against the origin
       that the commit will see. Refill reads take priority over the rotation
       during a load, and the four elements of a group lie in four macros.
       The running line stops when group 0 arrives. The focus macro address
       comes straight from the packet decode.
     - Bench run ``test=latency``: every new pointer on bit 7 of a word,
       commits in cycles 23 and 24, ``FIGURE line_start_cycles`` (24),
       asserted at most 24.
   * - R2
     - At LANES = 16 an update covers two samples, but an engine that adds
       the rate once moves a delay of rate 1/16 by 64 samples over 2,048
       samples instead of 128.
     - high
     - The engine adds 32 / LANES times the rate per update. With the rate
       below 0.25 there is still at most one carry or borrow.
     - Unit test ``delay_engine`` at LANES = 16 and 32 against the model: a
       rate of 1/16 over 2,048 samples moves the delay by 128 samples at
       both.
   * - R3
     - At LANES = 16 the uplink carries exactly 500 samples per thousand
       cycles, the minimum, and a window that includes the fill after reset
       reads about 499.
     - medium
     - The figure is counted inside one line, after the first framed sample
       and before the next line start. LANES stays at 32.
     - Bench run ``test=workload``, ``FIGURE uplink_samples_per_kcycle``.
   * - R4
     - The four partitions share one netlist with no position input. A mask
       entry for element 5 of partition 2 would also mask element 5 of the
       other three, and the mask change may not touch the top.
     - high
     - A forward packet names a partition, and the top drives the type 3
       entry only on that partition's bus, which has its own
       ``prm_valid``.
     - Unit test ``tile_forward``: only partition 2's bus carries the entry.
       Bench run ``test=downlink``: forwards leave the outputs unchanged
       before the mask change.
   * - R5
     - The delay-line macros are not reset. A read of a word never written
       is unknown in four-state simulation and propagates through the
       accumulators, trees and CIC integrators into every later uplink
       sample.
     - medium
     - Each partition holds its accumulators clear and its sums invalid
       until 512 samples have been written after reset. Focus-table words
       must be written before a line start reads them.
     - Bench run ``test=fill`` (line starts at t0 and t0 + 500) and the
       project's four-state check of that run: no unknown control output,
       and no unknown uplink sample after the first valid one.
   * - R6
     - The kit's Verilog for ``fakeregfile_64x64`` has one port and no mask,
       and both kit models OR a write into the old word, so a delay-line bit
       once set never clears.
     - medium
     - Each wrapper has the project's own model with the LEF pins, the write
       mask and plain overwrite, bound in every simulation.
     - Unit test ``macros`` (ones, then zeros through the mask, read back).
       Sign-off's gate-level simulation with these models.
   * - R7
     - The top has about 875 flops a chain and the partitions about 1,590,
       so 20 chains can't be balanced within 5% across levels.
     - low
     - Chains are balanced within each level.
     - The floorplan and scan check of CI reports chain lengths per level.

Not changed after the first review: the partition outline, fixed at RTL freeze
from the synthesized area, and hold into the macros at FF, which is ordinary
hold repair.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8
     - At LANES = 32 a lane updates its first element in even cycles and its
       second in odd cycles. A commit on the other phase pairs the first
       element at sample n with the second at n + 1 for the whole line, a
       focusing error of one sample in half the elements.
     - high
     - The commit waits for the cycle in which ``fe_phase`` is high, at most
       one cycle, which the 24-cycle budget holds.
     - Bench run ``test=latency``: lines committed in cycles 23 and 24,
       checked bit for bit.
   * - R9
     - Counted edge by edge, the line-start path takes 25 cycles: the table
       address register, the macro's own address register and the
       start-pointer cycle were missing from the budget.
     - high
     - The focus macro address is driven from the packet decode, and the last
       group's second slice arrives in the commit cycle. The count is 23 plus
       at most one for the phase.
     - Bench run ``test=latency`` (``FIGURE line_start_cycles``, 24).
   * - R10
     - The tile's IR-drop check sees only the three focus macros and the
       top's own cells, while the top's grid carries all partition current.
     - medium
     - The tile's analysis takes each partition's own power from its sign-off
       run on the workload, at the partition's supply pins.
     - The tile's sign-off run (``ir``), after the partition's.
   * - R11
     - The decimation phase ran free, so two identical lines that start at
       different cycles modulo 16 gave samples shifted by up to 7 element
       samples against their origin.
     - medium
     - Each partition's CIC state restarts at the first valid sum of a line,
       and the first frame leaves a fixed 32 cycles after the commit.
     - Bench run ``test=latency``: two identical lines started 1,301 cycles
       apart (5 modulo 16) give 160 identical words.
   * - R12
     - A line start accepted between the end of a burst and its commit loads
       some elements with the next line's pointers, and the first commit then
       starts them about eight samples early.
     - medium
     - Line-start packets are dropped from cycle 1 to cycle 24 after an
       accepted one, through the commit.
     - Bench run ``test=linestart``: line starts in cycles 1, 10 and 17 to 24
       dropped, in cycle 25 accepted.

Review of the accumulator change
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - A lane shared by two elements must apply a skip's two bits, each with
       leak, add and saturation, in one cycle: about 30 gate levels against
       about 25 in a 941 ps stage at SS, and 45 for three bits at LANES = 16.
     - high
     - Each element has its own one-step accumulator that applies one bit per
       cycle after the update. The logic equals the planned lanes, and the
       update-to-sum latency stays at 7 cycles.
     - Routed timing of the partition (run 5). Bench run ``test=rates``:
       skips and repeats at the rate limit, across slice boundaries, checked
       bit for bit.

Review of the power feed
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - The plan fed the top's grid only at both ends of every M9 strap. The
       partitions draw about 4 mA for each 21.6 um column of the grid in the
       upper 80 um of the tile, up to 165 um from the south edge, through
       about 0.13 ohm/um a column and net: some 14 mV (2.0%) against the
       top's share of 1%.
     - high
     - The chip feeds every M9 strap along its length from its bump layer,
       which the integration notes require. The partition's supply pins are
       the pieces of its M6 straps on which the tile's M7 straps land, so
       that the sign-off check spreads each partition's current over all
       840 landings a net instead of one point a strap. The tile's drop is
       also analysed flat, with each partition's cells in place.
     - Sign-off of the tile: 0.51% on VDD and 0.49% on VSS (run 12, 6.62%
       and 6.27% in run 9). The flat IR-drop check (``make flat-ir``) at the
       specification's macro power, fed along the straps: the top's share
       0.46% and 0.43% (run 12 layouts), and its failing case fed at the
       strap ends (``make test-flat-ir``).

Review of release 1.1
---------------------

The power changes of release 1.1 (write buffers with whole-word writes, gated
macro clocks and gated mask registers) were reviewed in the same way, against
the requirements and the released design's documents and RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The first plan gated the front-end capture register and the write
       buffer on one gate. Sample s is at ``fe_data`` in cycle T, held in
       T + 1 and written in T + 1. A gate that opens in the write cycle loads
       the capture register only at the end of T + 1, so bit 7 of word W
       holds sample 8W + 6 and every sample lands one place late. On the
       other phase the buffer stores sample s - 1 at pointer s. Every uplink
       word of a line at delay 100 then misses.
     - high
     - The capture register keeps its timing and is not gated. Column j of
       the buffer has a gate of its own and loads in the write cycle of
       sample j, and sample 7 goes to the macro straight from the capture
       register.
     - The bench's twelve runs on the RTL and on the synthesized and final
       netlists (sign-off's bench and gate-level simulation). Unit test
       ``write_buffer``: the stored words against the samples at every
       column. Unit test ``write_pointer``: each column gate open only in
       the write cycle of its own sample.
   * - P2
     - The first plan gated each accumulator on its element's update cycle.
       At LANES = 32 a skip at update n (cycle C + 2n) applies its bits in
       C + 2n + 1 and C + 2n + 2, and the clear at a commit also falls
       outside the update cycle. A gate that opens once per update period
       drops the second bit, so a skip does not apply both steps.
     - high
     - The accumulators keep the gate of release 1.0.1, open on a clear or a
       bit to apply, and the mask enters through the clear.
     - Bench runs ``test=rates`` and ``test=delays``. The prefetch
       k-induction check (``make prefetch-induction``) run again on the new
       RTL.
   * - P3
     - The first plan loaded the mask registers only during a line load. A
       type 3 entry that reaches the port in mid-line never enters the
       pending mask. After a reset a committed mask survives, because a
       gated register with a synchronous reset keeps its value while its
       gate is closed.
     - high
     - The pending mask loads on reset or a type 3 entry at address 0, and
       the active mask on reset or a commit. Every gated register with a
       synchronous reset has the reset in its gate's enable.
     - Bench runs ``test=mask`` and ``test=reset``. Unit test
       ``mask_reset``: a reset with a committed mask, then the sums checked.
   * - P4
     - The first plan claimed 8 mW of standard-cell power per partition from
       register gating, but release 1.0.1 already gates the accumulators,
       delay engines, entry registers, prefetch slices, adder-tree stages and
       CIC stages. The cells stay at about 11 mW, so a partition comes to
       about 25 mW and the tile to about 115 mW (estimates).
     - low
     - The estimate is restated in the plan. No register gating is planned
       beyond the write buffers and the active masks. Both targets still
       hold, by 5 mW for the partition and 20 mW for the tile.
     - The power estimates after placement and after the clock tree
       (``make power-part-cts`` and the corresponding targets of both
       levels) and the sign-off power figure, each by group (macros, clock,
       registers, logic, leakage) against the plan's estimate.

The same review checked these items and found them sound:

* The delay limits of 32 and 480 samples. A word is complete in its macro in
  the same cycle as before, and an old word is overwritten later.
* A reset with a half-filled write buffer. Every word is written again before
  a sum is valid.
* The macros' read data, which now hold between reads. Nothing uses them
  outside the cycle after a read.
* The enable timing of the macro clock gates, a full-cycle path to each
  gate's setup.


Release 1.2: spare cells and a metal-only change
------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Bit 16 of ``ul_data`` is a constant in the base, so the flow might
       give it no port buffer. After the change the pin switches and would
       be driven by logic with no buffer, which the electrical check fails,
       and a buffer added in the change is a new cell that the frozen base
       layers forbid.
     - high
     - Every output port has its port buffer in the base, a constant one
       too. A constant output driven by a tie cell gets a ``dont_touch``
       buffer in placement repair. Synthesis keeps bit 16's register (D
       tied low, QN through an inverter), so that port already has its
       buffer, and the change loads that register.
     - The spare check on both base layouts (every output port's driver is
       a buffer). ``mbf_tile-eco`` sign-off, electrical and frozen checks.
   * - S2
     - A sequence bit that restarts at 0 on each line gives 0, 0 across a
       line stopped after frames 0, 1 and 2 and the next line's frame 0, a
       false loss, and misses a lost frame 0 of the next line.
     - medium
     - The bit counts the frames sent since reset across line boundaries,
       inverted at every frame start and cleared only by the uplink
       register's reset. Bit 17 still marks a line's first frame.
     - Testbench runs with lines stopped after an odd and after an even
       number of frames, a reset in mid-frame and the first frame after
       reset, checked word by word against the scoreboard, on the base and
       on the changed tile.
   * - S3
     - 1% of the top's instances gives about 11 groups, but the 40 um rule
       over the 658 x 88 um band needs two rows of about 10, and the
       ``fe_data`` pin-buffer strip had no group.
     - medium
     - The count is the larger of the 1% share and the grid rule. The grid
       covers the band, and the strip gets a group beside each partition's
       front-end pins and more where it is out of reach.
     - The spare check on each base layout: groups by type and place, and
       the farthest point of the standard-cell area from a group. It is
       seen to fail with a group taken out.
   * - S4
     - A spare flop hung on the framer's gated clock, which is open only at
       frame starts, would hold a 1 through the idle words after an odd
       frame, and a reset would not clear it. The frozen clock tree keeps
       sinks, so metal alone cannot move it.
     - medium
     - Spare flops are on ``clk`` itself when the tree is built, so each
       joins the nearest leaf of the free-running tree.
     - The spare check lists each spare flop's clock driver and fails on a
       gated one (seen to fail with a spare flop moved onto a clock gate's
       output). Testbench idle words after an odd frame and after a reset.


Release 2.0: the 1.2 GHz speed grade
------------------------------------

The speed grade of release 2.0 (plan, section 1.2 GHz speed grade) was
reviewed in the same way, against the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The first plan called the grade a drop-in part with the coarse
       delays unchanged. Every delay counts samples, so at 600 MS/s the
       limit of 480 samples spans 800 ns against 904 ns. An element whose
       residual delay is 850 ns needed 452 samples at 1.0625 GHz and needs
       510 at 1.2 GHz, which the delay engine clamps to 480, 50 ns short.
     - high
     - The tile stays pin for pin and cycle for cycle release 1.2's changed
       tile. The system writes new focus tables and coarse delays for the
       1.67 ns sample, and the integration notes give the delay range in
       time at both grades (60 to 904 ns and 53 to 800 ns).
     - Bench run ``test=delays`` of the locked testbench, with initial
       delays at and around 32 and 480 samples and delays driven into both
       clamps. The integration notes' table of the delay range at both
       grades.
   * - G2
     - The budget of 193 ps from the last register to the ``ul_data`` pin
       seemed to leave out the register's clock insertion delay. With
       120 ps of insertion, release 1.2's path of 133 ps would need 253 ps.
     - low
     - Port budgets count from the mean clock arrival at the registers, so
       the insertion cancels and only the link register's offset from the
       mean enters. That offset lies inside release 1.2's 133 ps, and 60 ps
       remain. The plan states that the offset is part of the 193 ps and is
       reported.
     - Sign-off timing of ``ul_data`` and ``dl_data`` at 833 ps. The flow's
       report of each link register's offset from the mean arrival.
   * - G3
     - The first plan synthesized for timing and expected upsizing,
       register copies and more hold buffers, while it kept 54%
       utilization at freeze on an outline that cannot grow (four
       partitions of 160 um and three channels take 652 of the tile's
       660 um). About 120 um2 more cell area, under 3% of the partition's cell
       area, takes utilization at freeze from 54.3% to about 55.3%, past
       the 55% that the targets check allows.
     - medium
     - Synthesis stays area first off the short classes, and SLVT swaps
       cost no area. Area added on the short classes is taken back
       elsewhere, and utilization at freeze is reported after each
       synthesis.
     - The targets check of utilization at freeze on every synthesis of
       the grade.
   * - G4
     - The first plan restructured only classes more than 5% of the period
       short at placement. A class left 36 ps short at placement would
       reach sign-off still short, since the clock tree, routing and OCV
       take slack away.
     - medium
     - Restructuring goes on until placed timing before the clock tree is
       within 5% of the period on every class. A class still short after
       routing and its repair returns to the RTL step, and only after three
       such attempts may it be listed as a miss.
     - Placed and routed slack of each class in the run records, before
       and after each change.
   * - G5
     - The first plan's latency tables gave 6 cycles from element to sum
       and 22 for a line start, and the grade's table gave 7 and 24. A
       designer who read 7 as an allowance could add a stage and fail the
       locked testbench.
     - low
     - The grade's table gives the latencies as built and as the testbench
       measures them (7, 24 and 2 n0 + 32), and names the first plan's
       figures.
     - The locked testbench's figures ``element_to_uplink_cycles`` and
       ``line_start_cycles``, and the partition unit test's
       ``element_to_sum_cycles``.

Results of the grade (runs 28 and 29): the locked testbench passes every
run on the RTL and both routed netlists, with 32 cycles from element to
uplink, 24 for a line start and 1000 samples per kcycle, and the partition's
unit test measures 7 cycles from element to sum (G1, G5). Sign-off times
``dl_data`` at +21.7 ps setup and ``ul_data`` within it, and the class
report gives the link registers' offsets, 14.0 to 14.6 ps and 17.6 to
21.1 ps before the mean at SS (G2). Every synthesis of the grade is counted
at freeze in run 28, and the kept one stands at 55.0% against 54% and its
point of tolerance (G3). Every class has its placed and routed slack in
runs 28 and 29, and none was short at placement (G4).

The same review checked these items and found them sound:

* The period of 833 ps, the element rate of 600 MS/s and the delay step of
  1.67 ns.
* The link and front-end arithmetic: 193 ps at the link pins, 380 ps from
  the ``fe_data`` pins to the partition input register, and 320 ps of that
  inside the partition.
* Every shortfall in the plan's table of short classes.
* The split of the ``prm_*`` path into 460 ps for the top and 345 ps for
  the partition, with margins of 49 and 88 ps against the 42 ps asked.
* 28 ps of clock skew, which is 3.4% of the new period.
* The power estimates, in which the tile's goal binds before the
  partition's.
* The IR-drop shares and the SLVT share.
* The uplink rate and the width of the CIC registers, which stay the same
  in cycles and samples.
* The fit of the unchanged outlines in the tile.
* Restructuring of the mask and commit terms without a cycle added at a
  port.
* Reset, scan shift and a line start during traffic, which stay the same in
  cycles.


Release 2.1: clock structure and hold recovery
----------------------------------------------

The plan for release 2.1 (plan, sections Clocking and reset and Scan) was
reviewed against release 2.0's routed layouts, measured by the project's own
scripts in run 31.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The first plan led each focus macro's clock by about 60 ps. Release
       1.2 led by 64 ps at SS and still needed 135 hold buffers, release 2.0
       by 43 ps and needed 553. An input needs 58 ps at FF (50 ps of macro
       hold and 8 ps of uncertainty) against 26 to 35 ps of clock to output,
       and a lead built from cell stages halves from SS to FF, so 60 ps at
       FF would take about 120 ps at SS from the address, enable and
       gate-enable setup of a line-start path that cannot take a register.
     - high
     - The lead is sized at FF for the fastest launching flop and stated at
       both corners. Run 31's setup at the macro inputs (36.9 ps at least,
       at ``u_ram2``'s address) pays for it, so the write-buffer registers
       stay on their band's clock. Every macro branch carries about the
       same wire, and each chain's length and last size are chosen against
       both corners' aims.
     - ``flow/macro_report.tcl`` on every routed top (leads, setup at SS at
       every input group and gate enable); hold buffers at the macro inputs
       by ``flow/hold_classes.py``; the targets check's rows for both.
   * - C2
     - The first plan asked for the partition pins within 5 ps of each other
       and 15 ps left of the ``fe_data`` budget. With every partition at the
       flat mean, 16.4 ps is left, so a partition more than 1.4 ps before the
       flat mean misses: pins at -2.5, -2.5, +2.5 and +2.5 ps leave 13.9 ps.
     - medium
     - The pins are aimed 3 ps after the top's mean less the partition's
       latency, within 4 ps of each other at SS and 5 ps at FF, and no pin
       may come before that mean at SS.
     - ``flow/mbf_tile/trunk_report.tcl``, which fails on a missed window;
       the flat boundary report of each placement.
   * - C3
     - The first plan matched the middle partitions' branches to the end
       ones with added cell stages. The end branches carry about 164 um more
       wire, which is the same at SS and FF, while added stages lose about
       half their delay at FF, so branches matched at SS would put the end
       pins 4.5 to 7.5 ps late at FF. The pin trim judged SS alone and
       swapped thresholds, which also halves at FF.
     - medium
     - Every branch to a partition pin is an H of the same five cells and
       the same wire, the middle ones routed out by way of the splits.
       Stages added to the pin branches go on all four alike, the trunk's
       cells stay out of the threshold trim, and the pin trim is gone.
     - The trunk report at SS and FF after extraction.
   * - C4
     - The first plan chose each scan hop's direction between leaves on the
       tree stage's arrivals. The trim and routing move leaf arrivals by tens
       of ps, so a hop chosen with its launch leaf 8 ps late can end 6 ps
       early at FF and take a buffer.
     - medium
     - Chains are grouped by leaf at the tree stage, which needs no
       arrivals. A hop's direction between leaves was to be chosen on the
       routed arrivals where the counts called for it; the grouping alone
       cut the scan-input hold buffers by 89% at both levels, so no
       direction is chosen.
     - ``flow/scan_hop_report.tcl`` on both routed levels (every hop between
       leaves with its arrivals, shift hold and buffers); the scan shift
       simulation through every chain.

The same review found these sound: the hold-buffer figures of release 2.0
(4 x 1,783 + 1,590 = 8,722) and the top's class targets against a total of
900, hops inside one leaf meeting hold at FF without buffers, the focus
macros' outputs (setup ample, hold trivial), 414 focus-macro inputs with
50 ps of hold at every corner, room for the trunk under the centre macro,
the trunk's power, the ``prm_*`` and ``sum_*`` margins, spare flops leading
the chains and chain balance.

