Run 26: release 1.2 sign-off in the working tree
================================================

Two faults that run 25 left were mended, and both levels and the changed
tile were built again and signed off (commit a3a4541, figures in
``runs/signoff.csv`` at 2f36354, which is release 1.2).

Spare flops lead the scan chains
--------------------------------

The flat-timing check of run 25's build failed on partition 0's parameter
pins::

   u_part0    prm_*     in       424.1       424      -0.1     257.2  u_part0/prm_data[90]

The top's path from ``u_fanout0.prm_data[90]`` ran through eight slew
buffers (240 ps) before it reached the partition pin. They served the
flop's other load, a scan hop to a spare flop of the pin-buffer strip 120 um
away: stitched by location among the other flops, the strip's spare flops
put long hops on functional outputs. Each chain now starts with its share of
the spare flops, snaked by location, so a long hop lands on a spare flop's
output alone. The top's share of those pins fell to 411.1 ps, the top kept
214 fewer cells besides its spares (16,499 against 16,713), and its
register skew in the flow fell from 28.8 and 29.8 ps to 23.0 and 24.6 ps at
SS and FF, since the strip's flops no longer pulled the tree there.

The own bench checks (four-state run, the targets' bench runs) now pass the
design description's defines to the simulator, so the changed tile's bench
is built with ``MBF_FRAME_SEQ``.

Results
-------

Sign-off without the release bars, every configuration SIGNOFF PASS. The
release 1.1 column is run 23; its SLVT shares come from the targets check on
run 24's build (the same layout).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - 1.1 partition
     - 1.1 tile
     - 1.2 partition
     - 1.2 base tile
     - 1.2 changed tile
   * - Power (mW)
     - 22.84
     - 106.61
     - 23.00
     - 107.78
     - 107.78
   * - Macros, clock, sequential, logic, leakage (mW)
     - 12.53, 2.66, 3.89, 3.78, 1.08
     - 100.86, 1.42, 2.39, 1.95, 0.42
     - 12.53, 2.71, 3.95, 3.81, 1.08
     - 101.48, 1.77, 2.48, 2.04, 0.42
     - 101.48, 1.77, 2.48, 2.04, 0.42
   * - Setup / hold, func (ps)
     - +22.7 / +8.2
     - +34.8 / +1.7
     - +12.3 / +11.7
     - +41.9 / +4.2
     - +41.9 / +4.2
   * - Setup / hold, shift (ps)
     - +4544 / +8.2
     - +4555 / +1.7
     - +4506 / +11.7
     - +4624 / +4.2
     - +4624 / +4.2
   * - Clock skew (ps)
     - 27.0
     - 28.6
     - 19.0
     - 28.3
     - 28.3
   * - Cells, synthesis / placed without taps
     - 29,193 / 33,421
     - 9,325 / 16,290
     - 29,193 / 34,338
     - 9,171 / 17,171
     - 9,145 (new RTL) / 17,171
   * - Spares (cells, um2, leakage at TT)
     - none
     - none
     - 416, 53.45, 0.052 uW
     - 672, 86.34, 0.085 uW
     - 6 of them used
   * - SLVT share
     - 10.2%
     - 15.0% (10.8% whole tile)
     - 10.3%
     - 13.9% (10.7% whole tile)
     - as the base
   * - Utilization at freeze / routed
     - 54.3% / 61.2%
     -
     - 54.3% / 62.0%
     - 50.4% routed
     - 50.4% routed
   * - IR drop at sign-off
     - 0.48%
     - 0.37%
     - 0.48%
     - 0.46%
     - 0.46%
   * - Flat timing, setup / hold (ps)
     -
     - +18.6 / +3.6
     -
     - +4.2 / +3.4
     - +4.2 / +3.6
   * - Flat IR drop, tile / top's share
     -
     - 0.88% / 0.41%
     -
     - 0.88% / 0.53%
     - 0.88% / 0.53%
   * - Frozen check
     -
     -
     -
     -
     - base layers, ports, pins, pin order, outline, clock tree: 0
       changes each; cells added 0, removed 1, resized 0, moved 0; nets
       rerouted 12

The partition's synthesis is release 1.1's (29,193 cells). The top's
synthesis gives 9,171 cells against 9,325, with the new partition views.
The top's placed count without spares is 16,499, 209 above release 1.1.

The metal-only change
---------------------

``make eco-tile`` took group ``r0c05``, 21.7 um from the centre of the four
registers that the change joins, and reported (``reports/eco.txt``)::

   cells: 0 added, 0 removed, 0 resized, 0 moved
   nets: 6 routed again, 5 new, 1 removed, of 17829
   spare cells used: 6
     spare_r0c05_and2 AND2x2_ASAP7_75t_R
     spare_r0c05_flop0 SDFHx1_ASAP7_75t_R
     spare_r0c05_nand2 NAND2x1_ASAP7_75t_R
     spare_r0c05_nor2 NOR2x1_ASAP7_75t_R
     spare_r0c05_xnor2 XNOR2x1_ASAP7_75t_R
     spare_r0c05_xor2 XOR2x1_ASAP7_75t_R

The nets routed again use M1 to M3 (the five new nets inside the group but
``eco_bit16_next``, M1 to M7) and, for the four source nets, the layers they
had (up to M7). The removed net is the tie net that held bit 16's D low. The
new paths in the change stage's own timing (SS setup, FF hold): bit 16 to its
pin +167.9 and +49.9 ps against the 612 ps output delay, ``rst_n`` into
``seq_q`` +165.2 ps, into bit 16's register +101.9 ps, and hold at the two
D pins +50.3 and +65.1 ps. The change stage's worst slack was that of the
base, +39.0 ps setup and +5.8 ps hold.

Own checks
----------

On the base: SCAN SHIFT PASS (4 and 20 chains, spare flops leading each),
XPROP PASS, TARGETS PASS (12 rows, utilization at freeze 54.3%), FLAT TIMING
PASS, FLAT IR PASS, spare check PASS at both levels (partition 26 groups,
farthest point 17.2 um; top 42 groups, 38.2 um; every spare flop on the
free-running tree). On the changed tile (``make eco-own-checks``): SCAN SHIFT
PASS, XPROP PASS, TARGETS PASS, FLAT TIMING PASS, FLAT IR PASS.

Worst paths
-----------

``mbf_part``:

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
     - ``g_slice[1].u_slice.u_line_west.g_element[5].u_prefetch.sample_queue[0]$_DFF_P_``
     - ``g_slice[1].u_slice.u_line_west.g_element[5].u_accumulator.value[10]$_DFF_P_``
     - +12.3
     - 19
   * - func
     - setup SS
     - ``g_slice[2].u_slice.control_active[3]$_DFFE_PP_``
     - ``g_slice[2].u_slice.u_line_east.g_element[1].u_accumulator.value[10]$_DFF_P_``
     - +12.4
     - 23
   * - func
     - setup SS
     - ``g_slice[2].u_slice.u_line_west.g_element[6].u_accumulator.value[1]$_DFF_P_``
     - ``g_slice[2].u_slice.u_tree.quads_q[1][14]$_DFF_P_``
     - +13.0
     - 21
   * - func
     - hold FF
     - ``g_slice[0].u_slice.u_line_east.g_element[5].u_engine.rate[0]$_DFF_P_``
     - ``g_slice[0].u_slice.u_line_east.g_element[6].u_engine.rate[0]$_DFF_P_``
     - +11.7
     - 1
   * - func
     - hold FF
     - ``g_slice[0].u_slice.u_tree.quads_q[3][1]$_DFF_P_``
     - ``g_slice[0].u_slice.u_tree.quads_q[3][2]$_DFF_P_``
     - +11.8
     - 1
   * - func
     - hold FF
     - ``g_slice[1].u_slice.control_active[0]$_DFFE_PP_``
     - ``g_slice[1].u_slice.control_active[13]$_DFFE_PP_``
     - +11.8
     - 1
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[3].u_slice.u_line_east.u_macro.u_regfile``
     - +4506.2
     - 9
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[0].u_slice.u_line_west.u_write_buffer.g_column[2].u_gate.u_cell``
     - +4524.7
     - 9
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[2].u_slice.u_line_east.u_write_buffer.g_column[2].u_gate.u_cell``
     - +4526.2
     - 9
   * - shift
     - hold FF
     - ``g_slice[0].u_slice.u_line_east.g_element[5].u_engine.rate[0]$_DFF_P_``
     - ``g_slice[0].u_slice.u_line_east.g_element[6].u_engine.rate[0]$_DFF_P_``
     - +11.7
     - 1
   * - shift
     - hold FF
     - ``g_slice[0].u_slice.u_tree.quads_q[3][1]$_DFF_P_``
     - ``g_slice[0].u_slice.u_tree.quads_q[3][2]$_DFF_P_``
     - +11.8
     - 1
   * - shift
     - hold FF
     - ``g_slice[1].u_slice.control_active[0]$_DFFE_PP_``
     - ``g_slice[1].u_slice.control_active[13]$_DFFE_PP_``
     - +11.8
     - 1

``mbf_tile``:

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
     - ``u_cic1.stage3_first_q$_DFF_P_``
     - ``u_cic1.lane[1].sample_b_q[15]$_DFF_P_``
     - +41.9
     - 25
   * - func
     - setup SS
     - ``u_cic2.sum_pair_q$_DFF_P_``
     - ``u_cic2.lane[1].integrator1_b_q[14]$_DFF_P_``
     - +48.7
     - 28
   * - func
     - setup SS
     - ``u_cic1.stage3_first_q$_DFF_P_``
     - ``u_cic1.lane[1].sample_b_q[14]$_DFF_P_``
     - +50.0
     - 24
   * - func
     - hold FF
     - ``u_cic0.lane[1].sample_b_q[12]$_DFF_P_``
     - ``u_cic0.frame_ready$_SDFF_PP0_``
     - +4.2
     - 1
   * - func
     - hold FF
     - ``u_cic2.lane[0].integrator1_b_q[0]$_DFF_P_``
     - ``u_cic2.stage3_first_q$_DFF_P_``
     - +4.2
     - 1
   * - func
     - hold FF
     - ``u_cic2.lane[1].integrator1_b_q[5]$_DFF_P_``
     - ``u_cic2.sum_data_q[27]$_DFF_P_``
     - +7.0
     - 1
   * - shift
     - setup SS
     - ``u_part1``
     - ``scan_out[7]``
     - +4624.5
     - 9
   * - shift
     - setup SS
     - ``u_part3``
     - ``scan_out[15]``
     - +4626.3
     - 8
   * - shift
     - setup SS
     - ``u_part2``
     - ``scan_out[11]``
     - +4626.5
     - 9
   * - shift
     - hold FF
     - ``u_cic0.lane[1].sample_b_q[12]$_DFF_P_``
     - ``u_cic0.frame_ready$_SDFF_PP0_``
     - +4.2
     - 1
   * - shift
     - hold FF
     - ``u_cic2.lane[0].integrator1_b_q[0]$_DFF_P_``
     - ``u_cic2.stage3_first_q$_DFF_P_``
     - +4.2
     - 1
   * - shift
     - hold FF
     - ``u_cic2.lane[1].integrator1_b_q[5]$_DFF_P_``
     - ``u_cic2.sum_data_q[27]$_DFF_P_``
     - +7.0
     - 1

``mbf_tile-eco``:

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
     - ``u_cic1.stage3_first_q$_DFF_P_``
     - ``u_cic1.lane[1].sample_b_q[15]$_DFF_P_``
     - +41.9
     - 25
   * - func
     - setup SS
     - ``u_cic2.sum_pair_q$_DFF_P_``
     - ``u_cic2.lane[1].integrator1_b_q[14]$_DFF_P_``
     - +48.7
     - 28
   * - func
     - setup SS
     - ``u_cic1.stage3_first_q$_DFF_P_``
     - ``u_cic1.lane[1].sample_b_q[14]$_DFF_P_``
     - +50.0
     - 24
   * - func
     - hold FF
     - ``u_cic0.lane[1].sample_b_q[12]$_DFF_P_``
     - ``u_cic0.frame_ready$_SDFF_PP0_``
     - +4.2
     - 1
   * - func
     - hold FF
     - ``u_cic2.lane[0].integrator1_b_q[0]$_DFF_P_``
     - ``u_cic2.stage3_first_q$_DFF_P_``
     - +4.2
     - 1
   * - func
     - hold FF
     - ``u_cic2.lane[1].integrator1_b_q[5]$_DFF_P_``
     - ``u_cic2.sum_data_q[27]$_DFF_P_``
     - +7.0
     - 1
   * - shift
     - setup SS
     - ``u_part1``
     - ``scan_out[7]``
     - +4624.5
     - 9
   * - shift
     - setup SS
     - ``u_part3``
     - ``scan_out[15]``
     - +4626.3
     - 8
   * - shift
     - setup SS
     - ``u_part2``
     - ``scan_out[11]``
     - +4626.5
     - 9
   * - shift
     - hold FF
     - ``u_cic0.lane[1].sample_b_q[12]$_DFF_P_``
     - ``u_cic0.frame_ready$_SDFF_PP0_``
     - +4.2
     - 1
   * - shift
     - hold FF
     - ``u_cic2.lane[0].integrator1_b_q[0]$_DFF_P_``
     - ``u_cic2.stage3_first_q$_DFF_P_``
     - +4.2
     - 1
   * - shift
     - hold FF
     - ``u_cic2.lane[1].integrator1_b_q[5]$_DFF_P_``
     - ``u_cic2.sum_data_q[27]$_DFF_P_``
     - +7.0
     - 1

Open
----

The top's register skew, 28.3 ps, is release 1.1's (28.6 ps), but the
partition's fell to 19.0 ps with its clock trim, so the top is 9.3 ps over
the partition. The mutant draw of the changed tile placed no mutant on the
new framer lines, so the six deliberate bugs of ``make test-bench-seq`` are
their only error-injection test.
