Run 6: first sign-off runs
==========================

The sign-off command was run whole on the partition, then on the tile, on the
routed databases of run 5 and their successors. The misses fell into four
classes, each fixed before the next run.

Configuration
-------------

The first partition run (routed database of run 5) could not build its bench:

::

   ERROR bench        0 of 1 items passed, 193 s
           error run: the bench does not build: %Error-MODMISSING:
           rtl/common/mbf_ram256x128.sv:10:5: Cannot find file containing
           module: 'fakeram_256x128'

The partition is tested where it stands, in the tile's bench, which also runs
the top's focus-table macros. The partition's configuration now names the
project's model of that macro too. Bench, coverage, mutants, gate-level
simulation, power and IR drop had failed for this reason alone. The record
check failed because no run had been recorded yet.

Scan output
-----------

Four-state simulation of the routed netlists (the project's own check) showed
``scan_out`` unknown for 826 cycles after reset, because the last flop of a
chain has no reset. The chains now end in an AND with ``scan_en``, which keeps
``scan_out`` low in operation as the RTL has it. The next partition run then
failed one electrical item:

::

   FAIL  electrical   12 of 13 items passed, 158 s
           fail port_buffers: 4 ports meet logic with no buffer or pad
           between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

Repair had taken out the port buffer in front of the new gate. The stitching
script now places a BUFx4f between the gate and the port and marks it
untouchable.

Assertions at a random start
----------------------------

Gate-level simulation starts each netlist from three random states and from
all ones, with the other level as RTL. Both levels failed it on RTL
assertions that fired before reset had reached their registers:

::

   fail synth/test=workload: fails from seed2, ones: %Error: mbf_cic.sv:204:
   Assertion failed in mbf_tile_tb.dut.u_cic3
   fail synth/test=workload: fails from seed2, ones: %Error:
   mbf_prefetch.sv:100: Assertion failed in ...u_prefetch.underrun

The top's assertions now also wait for the tile's ``rst_n`` pin, which the
bench holds low from the start. The partition can't see that pin, and its
reset arrives through three registers that start random too, so its prefetch
underrun and read-write checks moved into a checker that the partition's
unit test binds in.

What passed
-----------

The second partition run passed 25 checks, among them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Limit
   * - Setup slack, func, SS
     - +13.8 ps
     - 0
   * - Hold slack, func, FF
     - +10.0 ps
     - 0
   * - Static IR drop
     - 1.60%
     - 2.0%
   * - Power on the workload
     - 67.3 mW (estimate, macros typical only)
     -
   * - DRC violations beyond a stock block's
     - 0
     - 0
   * - Coverage, lines and branches
     - 100%, 100%
     - 90%
   * - Mutants caught, all and control
     - 100%, 95%
     - 85%, 70%

The tile's run was stopped at its gate-level simulation. It had passed size,
structure, design, equivalence, RTL equivalence, bench and coverage.
