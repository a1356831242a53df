Run 17: release run of the reworked ECO
=======================================

Run 16 traced the changed partition's higher clock skew to the entry gate's
clock buffer, which drove the entry gate alone until the mask gate joined its
net, and its higher clock slew to the leaves that took active mask flops.
Commit 10738db changed the ECO stage in two ways:

* The mask clock gate gets a copy of that buffer on the same upper net,
  beside it, and stands with its branch's root buffer on the entry gate's
  and its root's sites. Its branch is then the entry gate's branch cell for
  cell.
* A plain leaf takes one new flop for each 3 ps that its worst clock slew at
  SS stands below the worst frozen register slew, three at most (64 flops on
  31 of the 34 leaves with room).

``make signoff SIGNOFF_FLAGS=--release`` then ran on a clean clone of
10738db with an empty build folder (a link to a folder under /var/cache),
in 47 minutes at four threads a layout session and six a sign-off run. The
frozen partition's and tile's DEFs came out byte for byte the same as in
run 16, and the changed partition's DEF the same as a build of the stage in
the working tree.

::

   SIGNOFF PASS mbf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbf_part-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbf_tile-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS part: 4 chains
   SCAN SHIFT PASS tile: 20 chains
   XPROP PASS
   TARGETS PASS: 12 rows
     func u_part1/fe_data[59]: the top takes 485.2 ps of its 485 ps
   FLAT TIMING FAIL
   FLAT IR PASS
   flat IR check failed as expected
   FROZEN PASS
   SCAN SHIFT PASS part: 4 chains
   SCAN SHIFT PASS tile: 20 chains
   TARGETS PASS: 15 rows
     func u_part1/fe_data[59]: the top takes 485.2 ps of its 485 ps
   FLAT TIMING FAIL
   FLAT IR PASS
   scan shift check failed as expected on a cut chain
   scan shift check failed as expected on a wrong record

All four configurations passed with the release bars. Every own check
passed but flat timing, before and after the ECO, on the listed ``fe_data``
budget of ``u_part1``. After the ECO that share is again 485.2 ps, as in the
frozen tile (484.2 ps in run 14 and 485.1 ps in run 16), because the port
budgets count from the partition registers' mean clock arrival, which each
version of the ECO moves by a fraction of a picosecond. The flat slack of
that path is +177.6 ps.

The clock after the change
--------------------------

::

   eco: u_param_rx.u_mask_gate.u_cell beside u_param_rx.u_entry_gate.u_cell behind a
        BUFx8_ASAP7_75t_SL of its own, 64 registers on 4 BUFx8_ASAP7_75t_SL leaves behind a
        BUFx8_ASAP7_75t_SL, as its 4 leaves of 102
   eco: 64 new plain flops beside a sink of 31 frozen leaves, at most 3 a leaf, of 34 with room
   eco: routed: setup 13.7 ps, hold 9.3 ps
   eco: 32783 cells before, 33151 after, 386 added, 18 removed, 3 resized, 1 moved

   mbf_part-eco  port_skew/func/SS/clk 0.0085376 ns (at most 0.04705),
                 g_slice[3].u_slice.u_fe_capture.fe_q[9]$_DFF_P_/CLK at 0.1696, mean 0.161
   mbf_part-eco  slew/func/TT 30.656 ps (at most 60),
                 g_slice[1].u_slice.mask_active[2]$_DFFE_PP_/CLK

The latest port register is again a front-end capture register, as in the
frozen partition, and the skew is the frozen figure. The buffer copy's load
on the root net delays the whole tree at SS by 0.6 to 2.1 ps (median
1.0 ps), and the entry registers by 1.8 to 2.1 ps, against 5.1 ps in run 16.
The registers on the leaves that took new flops are up to 4.5 ps later
(``runs/eco_clock.tcl`` and ``runs/eco_clock.py`` on the frozen and the
changed database).

The clock slew stays 2.0 ps above the frozen figure. Its worst pin is on
``clknet_leaf_54_clk``, a BUFx4f leaf of 21 sinks that took one active mask
flop. At TT in the flow's extraction its capacitance rose from 11.3 to
12.5 fF (0.4 fF of pin, 0.8 fF of wire on its new route), and its slew from
27.8 to 30.7 ps: these leaves give about 2.4 ps of slew at TT for each
femtofarad, so one new sink with its route costs more than the 3 ps at SS
that the stage allows for. The limit of 60 ps leaves ample margin, and nothing else was
changed for it.

Before and after
----------------

The flow's figures are extracted timing from the stage's reports; the
sign-off figures are each run's ``mbf_part-eco`` report.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Frozen (run 11)
     - Run 13
     - Run 16
     - Run 17
   * - Setup at SS, func, sign-off
     - +19.9 ps
     - +19.5 ps
     - +20.0 ps
     - +20.0 ps
   * - Hold at FF, sign-off
     - +8.7 ps
     - +6.7 ps
     - +8.8 ps
     - +9.1 ps
   * - Clock skew, sign-off
     - 18.7 ps
     - 44.8 ps
     - 20.7 ps
     - 18.7 ps
   * - Clock slew at TT, sign-off
     - 28.7 ps
     - 48.7 ps
     - 31.0 ps
     - 30.7 ps
   * - Register skew at SS / FF, flow
     - 26.9 / 21.8 ps
     - 45.6 / 28.0 ps
     - 27.0 / 21.8 ps
     - 26.7 / 21.9 ps
   * - Setup at SS / hold at FF, flow
     - +13.7 / +9.1 ps
     - +10.3 / +7.1 ps
     - +13.7 / +9.3 ps
     - +13.6 / +9.3 ps
   * - ``value[10]`` of slice 2, east line, element 4, setup at SS
     - +50.5 ps
     - +10.3 ps
     - +50.0 ps
     - +50.3 ps
   * - Cells added, removed, resized, moved (sign-off frozen check)
     -
     - 480, 11, 5, 8
     - 382, 19, 3, 0
     - 386, 18, 3, 0
   * - Hold buffers, clock buffers added
     -
     - 73, 13
     - 2, 5
     - 2, 6
   * - Power on the workload
     - 57.6 mW
     - 57.7 mW
     - 57.7 mW
     - 57.7 mW

The run-13 flow skew is from a rebuild of that stage's script on the same
frozen database. The 386 added cells are 1.18% of the frozen partition's
32,791 without fill and taps (limit 3%): 364 from the target, 2 hold
buffers, 14 buffers of the load and slew repair on the commit and reset
nets, and 6 clock buffers. The routed result was proved equivalent to the
patched RTL (``Verdict: EQUIVALENT``), and the stage's edited netlist equals
the proved target byte for byte.

Flat timing of the changed tile: setup +13.6 ps at SS and hold +9.1 ps at FF
in func, +4567.3 ps and +9.1 ps in shift. Flat IR drop of the changed tile
(own check, specification's macro power): partition 0.87% / 0.88%, flat
1.09% / 1.15%, top's share 0.46% / 0.43% (VDD / VSS), the frozen tile's
figures.

Worst paths of the changed partition
------------------------------------

``python3 runs/worst_paths.py build/signoff/mbf_part-eco``:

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
     - ``g_slice[0].u_slice.u_line_west.g_element[0].u_accumulator.value[1]$_DFF_P_``
     - ``g_slice[0].u_slice.u_tree.quads_q[0][14]$_DFF_P_``
     - +20.0
     - 23
   * - func
     - setup SS
     - ``g_slice[2].u_slice.u_line_west.g_element[7].u_accumulator.value[1]$_DFF_P_``
     - ``g_slice[2].u_slice.u_tree.quads_q[1][14]$_DFF_P_``
     - +22.0
     - 22
   * - func
     - setup SS
     - ``prm_type[0]``
     - ``u_line_control.update$_DFF_P_``
     - +23.8
     - 10
   * - func
     - hold FF
     - ``g_slice[2].u_slice.u_line_west.g_element[7].u_prefetch.current_word[5]$_DFF_P_``
     - ``u_line_control.turn[2]$_DFF_P_``
     - +9.1
     - 1
   * - func
     - hold FF
     - ``g_slice[0].u_slice.u_line_west.g_element[6].u_prefetch.next_word[1]$_DFF_P_``
     - ``g_slice[0].u_slice.u_fe_capture.fe_q[0]$_DFF_P_``
     - +9.3
     - 1
   * - func
     - hold FF
     - ``g_slice[2].u_slice.u_line_west.g_element[7].u_prefetch.current_word[6]$_DFF_P_``
     - ``g_slice[2].u_slice.u_line_west.u_read_sched.second_read$_SDFF_PP0_``
     - +9.5
     - 1
   * - shift
     - setup SS
     - ``prm_type[0]``
     - ``u_line_control.update$_DFF_P_``
     - +4506.8
     - 10
   * - shift
     - hold FF
     - ``g_slice[2].u_slice.u_line_west.g_element[7].u_prefetch.current_word[5]$_DFF_P_``
     - ``u_line_control.turn[2]$_DFF_P_``
     - +9.1
     - 1

The tile's figures did not move: ``mbf_tile-eco`` setup +53.6 ps at SS
(``dl_data[1]`` to ``u_dl_rx.symbol_q[1]``), hold +9.0 ps at FF, power
254.2 mW, IR drop 0.51% and 0.49%, mutants 93.3% and 100%, coverage 100%
and 100%.

Not run or not changed
----------------------

The record check passed against ``runs/signoff.csv`` (the figures of runs
11 to 14) in all four configurations. The file was then renewed by
``signoff run signoff/NAME.toml -j 6 --record`` on the same build, one run a
configuration without the release bars (46 minutes, four SIGNOFF PASS),
which changed the changed partition's hold, setup, power, cell area and
wire length and the changed tile's power. The surviving mutants were not
rerun in this record: their checks
are ``make unit`` (the read scheduler's line 73) and ``make
prefetch-induction`` (the prefetch's lines 76 and 78), which run outside
``make signoff``.
