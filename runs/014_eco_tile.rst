Run 14: the tile around the changed partition
=============================================

The changed tile is the frozen top of run 12 around the partition of run 13:
its netlist, placement, routing and parasitics are those of the frozen
build, and its stream and timing views are merged and written anew with the
changed partition's (``make eco-tile``). It was signed off with its own
configuration (``signoff run signoff/mbf_tile_eco.toml -j 10 --record``,
about 60 minutes, on the build of run 12).

Result
------

Every check but one passed. The frozen check could not run: its start was
the frozen tile's DEF, which is also the changed tile's layout, and sign-off
refuses a start equal to the final layout, also from a copy of the file.

::

   ERROR frozen       0 of 1 items passed, 53 s
           error run: frozen.start is the final layout itself
   PASS  mutants      2 of 2 items passed, 424 s
   PASS  slack        36 of 36 items passed, 2055 s
   PASS  drc          3 of 3 items passed, 2553 s
   PASS  power        3 of 3 items passed, 2617 s
   PASS  ir           2 of 2 items passed, 3347 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL mbf_tile-eco (not signed off): 29 passed; failed: frozen;
   not applicable: antenna, rebuilt, faults, record

The configuration now holds the top to the frozen top's netlist (ports,
netlist, clock tree and logic), and the project's own check compares the
top cell of the two streams, placement and wiring included. With that
configuration the frozen check alone passes on the same build:

::

   PASS  frozen       4 of 4 items passed, 100 s

The whole configuration runs again in the release run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 12 (frozen)
     - Run 14 (after the change)
   * - Setup slack at SS, func / shift
     - +53.6 / +4587.8 ps
     - +53.6 / +4587.8 ps
   * - Hold slack at FF
     - +9.0 ps
     - +9.0 ps
   * - Static IR drop (limit 1%)
     - 0.51%
     - 0.51%
   * - Power on the workload
     - 253.7 mW
     - 254.4 mW
   * - Mutants caught (all, control)
     - 93.3%, 100%
     - 93.3%, 100%

The top's own paths and supply are those of run 12, and the partitions
count with run 13's power. The two surviving mutants are the prefetch
mutants of the frozen design.

Own checks after the change
---------------------------

::

   mbf_part LEF: 219 pins, equal
   mbf_tile top cell: 2053400 instances on 14 layers, equal
   FROZEN PASS
   ECO cells added, without fill and taps  < 3%  480 added, 11 removed,
     of 32791 frozen cells (1.46%)  ok
   TARGETS PASS: 15 rows
   FLAT TIMING PASS

Flat timing of the changed tile: setup +10.3 ps at SS and hold +7.2 ps at
FF in func, on paths inside the partitions; the top's worst share of a
partition budget is 484.2 of 485 ps (``u_part1/fe_data[59]``). The targets'
element-to-sum figure comes from the frozen partition's unit test; the
patched partition's unit tests run in CI, and the RTL patch adds no register
between an element's sample and the sum.

Flat IR drop of the changed tile at the specification's macro power, fed
along every M9 strap (``make eco-own-checks``' flat-ir step): partition alone
0.87% / 0.88%, flat 1.09% / 1.15%, the top's share 0.46% / 0.43% (VDD /
VSS), the same as before the change to the hundredth.

Worst paths
-----------

``python3 runs/worst_paths.py build/signoff/mbf_tile-eco``:

.. list-table::
   :header-rows: 1
   :widths: 10 10 33 33 8 6

   * - Mode
     - Check
     - Start
     - End
     - Slack (ps)
     - Stages
   * - func
     - setup SS
     - ``dl_data[1]``
     - ``u_dl_rx.symbol_q[1]$_DFF_P_``
     - +53.6
     - 5
   * - func
     - setup SS
     - ``dl_data[0]``
     - ``u_dl_rx.symbol_q[0]$_DFF_P_``
     - +54.0
     - 5
   * - func
     - setup SS
     - ``dl_data[2]``
     - ``u_dl_rx.symbol_q[2]$_DFF_P_``
     - +54.1
     - 5
   * - func
     - hold FF
     - ``u_framer.ul_data[12]$_SDFF_PP0_``
     - ``u_timing_gen.phase$_SDFF_PP0_``
     - +9.0
     - 1
   * - func
     - hold FF
     - ``u_cic1.sum_pair_q$_DFF_P_``
     - ``u_cic1.sum_data_q[3]$_DFF_P_``
     - +9.3
     - 1
   * - func
     - hold FF
     - ``u_framer.ul_data[17]$_SDFF_PP0_``
     - ``u_framer.ul_data[19]$_SDFF_PP0_``
     - +9.4
     - 1
   * - shift
     - setup SS
     - ``rst_n``
     - ``u_framer.ul_data[17]$_SDFF_PP0_``
     - +4587.8
     - 8
   * - shift
     - setup SS
     - ``u_cic0.lane[1].sample_a_q[12]$_DFF_P_``
     - ``scan_out[16]``
     - +4597.7
     - 8
   * - shift
     - setup SS
     - ``u_part2``
     - ``scan_out[10]``
     - +4600.7
     - 7
   * - shift
     - hold FF
     - ``u_framer.ul_data[12]$_SDFF_PP0_``
     - ``u_timing_gen.phase$_SDFF_PP0_``
     - +9.0
     - 1
   * - shift
     - hold FF
     - ``u_cic1.sum_pair_q$_DFF_P_``
     - ``u_cic1.sum_data_q[3]$_DFF_P_``
     - +9.3
     - 1
   * - shift
     - hold FF
     - ``u_framer.ul_data[17]$_SDFF_PP0_``
     - ``u_framer.ul_data[19]$_SDFF_PP0_``
     - +9.4
     - 1
