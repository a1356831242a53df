Run 1: first synthesis and the choice of LANES
==============================================

Both levels were synthesized at the real clock (941 ps, SS libraries of all
three thresholds, registers kept with their polarity) as soon as the RTL
existed. The partition came out over its estimate of 26,000 cells, and the
top well under its 15,000.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Cells
     - Registers
     - SLVT
   * - ``mbf_part``, RTL under development
     - 30,703
     - 5,529
     - 13.0%
   * - ``mbf_part`` at commit 3942b11, LANES = 32
     - 29,228
     - 5,529
     -
   * - ``mbf_part`` at commit 3942b11, LANES = 16
     - 29,366
     - 5,596
     -
   * - ``mbf_tile`` top level, partitions as black boxes
     - 9,253
     - 3,301
     - 8.1%

The synthesis with each unit kept as a module of its own (33,365 cells, so
about 14% more than flat) placed the size in per-element state:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Estimate
     - Cells
   * - accumulators
     - 7,000
     - 11,776
   * - delay engines with their parameters
     - 7,400
     - 10,816
   * - prefetch slices
     - 3,200
     - 6,143
   * - adder trees
     - 4,000
     - 2,100
   * - read scheduling
     - 1,800
     - 1,081
   * - front-end capture, receiver, line control, sum port, glue
     - 2,600
     - 1,441

LANES = 16 saves nothing, since each element has its own single-step
accumulator (design review R13) and the delay engines, prefetch and
accumulator registers are per element. LANES therefore stays at 32, which is
also nearer the estimate and gives twice the throughput.

Not checked at this run: timing beyond synthesis's own estimate, which met
941 ps with nothing to spare.
