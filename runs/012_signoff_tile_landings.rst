Run 12: tile with its M7 straps on the pin pieces, focus macros clocked ahead
=============================================================================

The tile was rebuilt on the partition of run 11 (``make final-tile
views-tile``, 6.5 minutes) and signed off (``signoff run
signoff/mbf_tile.toml -j 10 --record``, 59 minutes). A second build of both
levels from the same scripts in another folder gave byte-identical DEFs.

IR drop at the sign-off command
-------------------------------

Run 9 read 6.62% on VDD and 6.27% on VSS: the command charges a hardened
block's current at its supply pins, and each pin was a whole M6 strap, so
each partition's 96 mA entered at one node of each of its 14 straps, all on
the partition's centre line (``ir/VDD.current.csv``: about 7 mA a node into
the V6 cuts of the one M7 strap above it, and up to 11 mA on the M8 straps
around it).

The partition's pins are now the 210 pieces a net on which the tile's M7
straps land (run 11). For the straps to land alike on all four copies, the
partitions stand 164.16 um apart (channel 4.16 um), fifteen times the M7
pitch of 10.944 um, and the grid stage takes the M7 offset from ``u_part0``'s
westmost VSS piece and checks every piece afterwards:

::

   VDD: 840 partition pin pieces, 0 without an M7 strap
   VSS: 840 partition pin pieces, 0 without an M7 strap

With the old 4 um channel the same check stops the grid stage (``630 VDD pin
pieces of the partitions have no M7 strap``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Drop at the sign-off command (limit 1%)
     - Run 9 VDD
     - Run 9 VSS
     - Run 12 VDD
     - Run 12 VSS
   * - Worst node of the tile
     - 6.62%
     - 6.27%
     - 0.51%
     - 0.49%
   * - Worst front-end pin buffer in the strip above the partitions
     - 1.68%
     - 2.06%
     - 0.38%
     - 0.39%

The worst node is now at the focus macros (``u_focus_table.u_ram2`` on VDD,
``u_ram0`` on VSS), which the command charges with their Liberty power plus
3.0 mW. The two other attempts that were planned, a top grid sized from the
drop map and more supply connections for the pin-buffer strip, were not
needed and were not made. The pending row on the tile's IR drop is removed.
The partition's own drop is 1.79% (run 11), so the two levels together stay
at 2.3% of the 3%.

Clock tree of the top
---------------------

The top had 2,951 hold buffers in run 9. Tracing each hold buffer chain to
its driver and first load showed where they were: about 1,800 in front of
the focus macros' inputs, about 780 between CIC registers, and the rest
spread. The focus
macros need 50 ps of hold on each of their 414 inputs at every corner, and
their clock pins were hung beside the nearest register leaf, which put them
19 ps after the registers at SS. Their clock is now taken one level at a
time from higher up the tree until it leads the registers beside them by
25 ps. The tree builder also reported that under the 25 ps skew limit it
kept no room to balance the tree (``CTS-0911 ... 43 ps are kept back ...
which takes up the limit of 25 ps. A limit of about 51 ps leaves room.``),
so the limit is now 51 ps.

Register clock arrivals at SS (extracted, from the flow's clock report; the
partitions' clock pins and the macros left out):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 9
     - Run 12
   * - Earliest, latest register
     - 275.9 ps (framer's gated branch), 320.8 ps (``u_fanout0``'s gated branch)
     - 265.6 ps (framer), 312.4 ps (``u_fanout0``)
   * - Register skew, flow / sign-off
     - 44.9 ps / not recorded
     - 46.8 ps / 48.6 ps
   * - Focus macro clock pins against the registers
     - 19 ps after
     - 50 to 70 ps ahead (aimed at 25 ps at the clock tree stage)
   * - Hold buffers
     - 2,951
     - 1,068
   * - Pin buffers of the front end
     - 256
     - 256
   * - Repair buffers (slew and load, then setup)
     - 2,924 and 2,562
     - 2,968 and 2,508
   * - Cells placed without taps (estimate 15,000)
     - 18,650
     - 16,489
   * - Setup slack at SS, sign-off
     - +41.5 ps
     - +53.6 ps

The register skew itself did not shrink. The late end is the gated branch
of each parameter fan-out (96 registers spread under a partition behind one
clock gate), the early end the framer's and the CIC's free registers. A step
that moved late gated branches up the tree and put buffers in front of early
ones was tried at the clock tree stage: skew there fell from 45.7 to 41.2 ps
and hold buffers stayed the same, but after routing the skew was 46.9 ps,
setup fell to +27.0 ps and the top had 115 more cells, so the step was
dropped. The focus macros now lead by more than aimed, since the tree stage
judges arrivals on estimated wires. The placed top is 10% over the estimate
of 15,000 cells: slew and setup repair on the long wires between the band
and the partitions add some 5,500 buffers, which no change here addressed.

Result
------

::

   PASS  mutants      2 of 2 items passed, 587 s
   PASS  slack        36 of 36 items passed, 2044 s
   PASS  power        3 of 3 items passed, 2723 s
   PASS  ir           2 of 2 items passed, 3475 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mbf_tile: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 9
     - Run 12
   * - Setup slack at SS, func / shift
     - +41.5 / +4582.0 ps
     - +53.6 / +4587.8 ps
   * - Hold slack at FF
     - +10.0 ps
     - +9.0 ps
   * - Static IR drop (limit 1%)
     - 6.62% (pending)
     - 0.51%
   * - Power on the workload
     - 292.5 mW
     - 253.7 mW
   * - Mutants caught (all, control)
     - 93.3%, 100%
     - 93.3%, 100%
   * - Die area (goal at most 112,200 um2), line start (goal at most 24)
     -
     - 112,200 um2, 24 cycles

Worst paths
-----------

Worst three setup paths at SS and hold paths at FF in each mode
(``python3 runs/worst_paths.py build/signoff/mbf_tile``):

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
     - ``scan_in[3]``
     - ``u_part0``
     - +4607.8
     - 5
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

Next: the dead-element mask change as an ECO of this partition, with the
tile around it frozen.
