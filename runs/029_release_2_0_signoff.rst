Run 29: release 2.0 sign-off in the working tree
================================================

Both levels were built from the sources at 833 ps with the flow of run 28
and signed off without the release bars. The partition passed at once. The
tile failed hold on its link inputs, and the flat tile failed setup on the
same paths, which took three changes of the top's clock tree (commit
c9f1d57). The figures below are of the build that followed, whose sign-off
renewed ``runs/signoff.csv``.

The link inputs
---------------

The first sign-off of the tile (partition SIGNOFF PASS, tile SIGNOFF FAIL)::

   FAIL  slack        34 of 36 items passed, 961 s
           fail hold/func/FF: -0.007168 ns (at least 0), dl_data[6] to u_dl_rx.symbol_q[6]$_DFF_P_/D; 9 of 7883 endpoints miss, by 0.05565 ns in all

and the flat timing of the same build::

   setup_wns_SS -7.9
   Startpoint: dl_data[5] (input port clocked by clk)   Endpoint: u_dl_rx.symbol_q[5]$_DFF_P_   -7.93   slack (VIOLATED)

Both come from the 193 ps that the link leaves at a pin. The input delay
counts from the mean register arrival, derated late, and the capturing
register is derated early, so at FF hold needs some 18 ps of OCV, 8 ps of
uncertainty and the hold time in front of the register, which the repair
buys with buffers of about 11 ps at FF and 27 ps at SS. The builder had put
the ``dl_*`` registers 14 ps after the mean at FF, so they took four hold
buffers (118 ps at SS), and sign-off, extracting afresh, still read 7 ps
short. The flat tile counts the mean over all registers, four fifths of
which are the partitions', and these came about 30 ps after the top's, so
flat setup lost that much more on the same path.

Attempts, each run through routing in a scratch copy of the tree:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Change
     - Tile setup (flow)
     - Tile hold (flow)
     - Flat setup
     - Register skew, SS
   * - none (first build)
     - +3.9 ps
     - +2.4 ps
     - -7.9 ps
     - 31.4 ps
   * - link registers on leaves of their own, aimed at the mean
     - +10.8 ps
     - +0.7 ps
     - -17.3 ps
     - 32.2 ps
   * - the ``dl_*`` leaf below regular-threshold buffers from an earlier
       net, by setup at SS against hold at FF
     - +19.9 ps
     - +6.6 ps
     - -6.1 ps
     - 42.7 ps
   * - and each partition's clock pin aimed at the top's mean less its own
       latency (kept)
     - +16.4 ps
     - +7.8 ps
     - +2.8 ps (link inputs +11.2 ps)
     - 41.9 ps

The third row alone gave sign-off slack PASS on the tile (+27.6 ps setup,
+2.6 ps hold); the flat miss was then the partitions' lateness alone. Of
the partitions' pins, the two in the middle now take the tree's first
level and their registers sit at the top's mean (286.6 and 286.9 ps at SS,
flat); the two at the ends of the tile lie far from the upper levels and
stay 19 and 30 ps later.

Tried and not kept: moving a partition pin's buffer up the tree level by
level, or a new tap buffer at an upper net's driver (the long wire to the
pin undid the gain: 182 and 188 ps against 167 and 172 ps); buffering the
partition pins before the tree, so that the builder would balance them with
their timing views' insertion delay (it did not: 159 to 193 ps against an
aim of 159 ps); the layout tool's own tree repair, which counts the macro
and partition pins as skew (121 ps) and took its round back; and the spare
flops hung on their nearest register leaf after the tree, which left the
pin-buffer strip's spares, far from any register, 60 ps late (skew 78 ps).

A memory tap now keeps the timed candidate net nearest its lead, where it
took the first that the estimate passed: ``u_ram1`` had come 355.7 ps
against 315.0 ps aimed at.

Results
-------

Sign-off without the release bars: ``mbf_part`` SIGNOFF PASS (28 passed),
``mbf_tile`` SIGNOFF PASS (29 passed), and every own check passed (scan
shift through 4 and 20 chains, four-state fill run, targets, flat timing,
flat IR drop and its failing case, spare check).

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - 1.2 partition (941 ps)
     - 1.2 tile (941 ps)
     - 2.0 partition (833 ps)
     - 2.0 tile (833 ps)
   * - Setup SS / hold FF, func (ps)
     - +12.3 / +11.7
     - +41.9 / +4.2
     - +7.2 / +9.7
     - +21.7 / +7.3
   * - Setup SS / hold FF, shift (ps)
     - +4506 / +11.7
     - +4624 / +4.2
     - +4638 / +9.7
     - +4652 / +7.3
   * - Flat timing, setup / hold (ps)
     -
     - +4.2 / +3.4
     -
     - +2.8 / +7.8 (link inputs +11.2, outputs +31.7)
   * - Power (mW)
     - 23.00
     - 107.78
     - 26.03
     - 120.95
   * - Macros, clock, sequential, logic, leakage (mW)
     - 12.53, 2.71, 3.95, 3.81, 1.08
     - 101.48, 1.77, 2.48, 2.04, 0.42
     - 14.03, 3.10, 4.49, 4.41, 1.09
     - 113.61, 2.06, 2.82, 2.46, 0.44
   * - Register skew, clock latency (ps)
     - 19.0, 165.4
     - 28.3, 294.6
     - 12.6, 166.3
     - 41.9, 288.2
   * - Port skew (ps)
     - 12.7
     - 9.6
     - 7.9
     - 23.3
   * - Cells, synthesis / placed
     - 29,193 / 34,338
     - 9,171 / 17,171
     - 29,947 / 34,760
     - 9,470 / 18,309
   * - Hold buffers
     - 2,082
     - 1,169
     - 1,783
     - 1,590
   * - Spares (cells, um2, leakage at TT)
     - 416, 53.45, 0.052 uW
     - 672, 86.34, 0.085 uW
     - 416, 53.45, 0.052 uW
     - 672, 86.34, 0.085 uW
   * - SLVT share
     - 10.3%
     - 13.9% (10.7% whole tile)
     - 11.9%
     - 17.3% (12.6% whole tile)
   * - Utilization at freeze / routed
     - 54.3% / 62.0%
     - 50.4% routed
     - 55.0% / 62.5%
     - 50.5% routed
   * - IR drop at sign-off
     - 0.48%
     - 0.46%
     - 0.54%
     - 0.47%
   * - Flat IR drop, tile / top's share
     -
     - 0.88% / 0.53%
     -
     - 1.02% / 0.58%

Port budgets in the flat tile, worst of the four placements (top's share
against its budget, from ``flat.func.boundary.rpt``): ``fe_data`` 478.4 of
485 ps (the middle partitions, now clocked earlier), ``prm_*`` 348.9 of
460 ps, ``fe_phase`` 307.7 of 460 ps, ``rst_n`` 197.1 of 460 ps, ``sum_*``
248.1 of 424 ps. Release 1.2 had 469.4, 411.1, 243.7, 198.9 and 176.2 ps.

Hold buffers are the cells that the hold repairs added, counted by name in
each routed netlist: the top's rose by 421 and the partition's fell by 299.
Traced forward through buffers to the pins they feed (a buffer that feeds
several kinds counts in each), 553 of the top's feed the focus macros'
inputs, against 135 in release 1.2, 882 feed scan inputs, against 931, and
208 feed other register and port pins, against 138. The focus macros need 50 ps of hold at every input.
Their clocks now lead the registers by 43 ps on average at SS (244.0
against 286.6 ps), where release 1.2's led by 64 ps (228.8 against
292.9 ps): the memory taps now stop at the candidate nearest the set lead of
25 ps, where they had run past it. Those on functional register and port
pins, where the setup repair's SLVT swaps at the faster clock act, rose by
70.

Worst paths
-----------

``mbf_tile`` (``python3 runs/worst_paths.py build/signoff/mbf_tile``):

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
     - ``dl_data[0]``
     - ``u_dl_rx.symbol_q[0]$_DFF_P_``
     - +21.7
     - 4
   * - func
     - setup SS
     - ``u_cic3.lane[1].integrator2_b_q[0]$_DFF_P_``
     - ``u_cic3.lane[1].comb1_q[23]$_DFF_P_``
     - +26.4
     - 28
   * - func
     - setup SS
     - ``dl_data[2]``
     - ``u_dl_rx.symbol_q[2]$_DFF_P_``
     - +27.3
     - 3
   * - func
     - hold FF
     - ``scan_in[18]``
     - ``spare_fill05_flop0``
     - +7.3
     - 3
   * - func
     - hold FF
     - ``u_cic0.lane[0].integrator2_b_q[1]$_DFF_P_``
     - ``u_cic0.lane[0].integrator2_a_q[4]$_DFF_P_``
     - +7.8
     - 1
   * - func
     - hold FF
     - ``spare_r1c03_flop0``
     - ``spare_r1c03_flop1``
     - +9.8
     - 1

Still open
----------

* The top's register skew is 41.9 ps against the partition's 12.6 ps. The
  link registers' offsets are its ends; without them it is 33.9 ps at SS
  and 35.3 ps at FF (release 1.2: 25.2 and 25.7 ps in the flow), with the
  fan-out's gated registers late at SS and spare flops on sparse leaves
  late at FF.
* The ``fe_data`` budget of the two middle partitions has 6.6 ps left in
  the flat tile, since their registers are now clocked 20 to 30 ps earlier
  than before.
* The focus macros' inputs take 553 hold buffers, since their clocks now
  keep the set lead of 25 ps. A trial with a lead of 45 ps (scratch copy,
  through routing) cut the top's hold buffers from 1,590 to 1,156, but the
  macros' clocks then spread over 77 ps at SS and the flow left hold at SS
  at -2.7 ps, so it was not kept.
