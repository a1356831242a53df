Run 16: the ECO made literally on the routed partition
======================================================

The ECO stage of run 13 had three faults that a block owner would not hand
over: the netlist update rebuilt about 25 gates of the target in its own form,
the 128 new flops and the new clock gate got leaf buffers of their own, and
the scan-shift check still read the frozen chain record, so no shift through
the changed chains had been simulated. The stage was rewritten, and
``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
76dba69 (46 minutes): all four configurations passed with the release bars.
This record covers that version of the stage and what its sign-off showed
about the clock; the fix that followed is in run 17.

The edits
---------

The target (``eco/target.tcl``) and the routed partition now take the same
OpenDB edits (``eco/target_edits.tcl``): the 64 pending mask flops with their
NOR2 gates and clock gate, the 64 active mask flops with their AOI221 gates,
the 104 element clear gates and their 325 moved pins, and the three repeaters
left without loads. The stage writes the edited netlist and compares it byte
for byte with the proved target before anything is placed, so every frozen
gate outside the change keeps its name, type and place. The netlist update is
no longer used.

::

   eco: netlist after the edits equals the proved target
   eco: 364 cells from the target
   eco: 16 dead cells swept
   eco: 32783 cells before, 33146 after, 382 added, 19 removed, 3 resized, 1 moved

The 19 removed cells are the three repeaters and 16 cells swept as dead after
the scan links were restitched (the hold buffers of the old links among
them). The one moved cell is a resized one that legalization shifted; the
sign-off frozen check, which compares by name against the frozen routed
partition without fill and taps, counts 382 added, 19 removed, 3 resized and
0 moved. The AND2 that the update had put on ``value[10]`` of element 4 of
the east line of slice 2 is gone with it: that path's setup slack at SS is
+50.0 ps, against +50.5 ps frozen and +10.3 ps in run 13
(``runs/eco_path.tcl``).

The first sign-off of this stage failed on the electrical check: the target
gives each new flop the scan enable net of a register of its own kind, which
was far away after placement, and 88 scan enable pins were over the 320 ps
slew limit at SS. Each new flop now joins the enable net of its nearest
frozen flop (60 of 128 moved), and the check passes.

Clock attachment and what sign-off showed
-----------------------------------------

The mask clock gate took the entry gate's clock net, and its branch copied
the entry gate's: one BUFx8 behind the gate and four BUFx8 leaves of 16
registers each, as the entry gate has four leaves for its 102 registers. The
pending mask flops stand on the entry registers of the same bit. Each active
mask flop joined the frozen plain leaf whose sink was nearest, at most two a
leaf (64 flops on 32 leaves). The stage adds five clock buffers, against 13
in run 13, and two hold buffers, against 73.

::

   mbf_part-eco  port_skew/func/SS/clk 0.0099947 ns (at most 0.04705),
                 u_param_rx.entry[4]$_DFF_P_/CLK at 0.1707, mean 0.1607
   mbf_part-eco  slew/func/TT 31.038 ps (at most 60),
                 g_slice[1].u_slice.mask_active[10]$_DFFE_PP_/CLK
   mbf_part      port_skew/func/SS/clk 0.0085549 ns (at most 0.04705),
                 g_slice[3].u_slice.u_fe_capture.fe_q[1]$_DFF_P_/CLK at 0.1683, mean 0.1597
   mbf_part      slew/func/TT 28.654 ps (at most 60),
                 g_slice[3].u_slice.u_line_west.u_read_sched.fill_slot[0]$_DFFE_PP_/CLK

The port registers' skew at SS was 20.7 ps against 18.7 ps frozen, and its
latest register was an entry register. The entry registers' clock path at SS
(late, from the flow's extraction) shows why:

::

   frozen   clkbuf_leaf_2_clk/Y  cap 2.13 fF  slew 13.95  delay 36.17
            u_param_rx.u_entry_gate.u_cell/GCLK                 delay 25.04
            u_param_rx.entry[4]$_DFF_P_/CLK                     at 178.19
   run 16   clkbuf_leaf_2_clk/Y  cap 6.48 fF  slew 18.76  delay 39.03
            u_param_rx.u_entry_gate.u_cell/GCLK                 delay 26.81
            u_param_rx.entry[4]$_DFF_P_/CLK                     at 183.88

``clkbuf_leaf_2_clk`` drives the entry gate alone, and the mask gate's pin
and its wire to the centre of the mask registers tripled its load. The entry
registers (four leaves ``clknet_leaf_0`` to ``3__06114_``) were 5.1 ps later
at SS and 3.5 ps at TT, the registers on the 32 leaves that took active mask
flops up to 3.5 ps at SS, and every other register 0.4 to 1.3 ps
(``runs/eco_clock.tcl`` on both databases, compared by
``runs/eco_clock.py``). The worst clock slew was on the leaves that took two
active mask flops: the leaves ``clknet_leaf_74_clk`` and ``54`` rose from
28.9 and 28.2 ps to 32.8 and 32.5 ps at TT in the flow's extraction (frozen
worst register 29.9 ps), because the new pins and the leaf's new route
added load to leaves that were already among the slowest.

A trial that only placed the mask gate and its root buffer on the entry
gate's and its root's sites cut the entry registers' shift at SS from 5.0
to 3.2 ps on average, and was not kept, since the entry gate's buffer still
carried the second gate.

Sign-off
--------

::

   SIGNOFF PASS mbf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbf_part-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mbf_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mbf_tile-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SCAN SHIFT PASS part: 4 chains
   SCAN SHIFT PASS tile: 20 chains
   scan shift check failed as expected on a cut chain
   scan shift check failed as expected on a wrong record

The scan-shift runs after the ECO read the stage's own chain record
(``eco.chains``, 32 new flops stitched into each chain by place) and the
changed partition's final netlist, alone and in the tile (20 chains). The
check was seen to fail on a copy of the netlist with the scan input of
``u_param_rx.mask[5]`` cut and on a copy of the record one flop longer.
Flat timing failed before and after the ECO on the ``fe_data`` share of
``u_part1`` (485.2 and 485.1 ps of 485), as listed in the README; every
other own check passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``mbf_part-eco`` at sign-off
     - Frozen (run 11)
     - Run 13
     - Run 16
   * - Setup at SS / hold at FF
     - +19.9 / +8.7 ps
     - +19.5 / +6.7 ps
     - +20.0 / +8.8 ps
   * - Clock skew, clock slew
     - 18.7, 28.7 ps
     - 44.8, 48.7 ps
     - 20.7, 31.0 ps
   * - Cells added, removed, resized, moved
     -
     - 480, 11, 5, 8
     - 382, 19, 3, 0
   * - Power on the workload
     - 57.6 mW
     - 57.7 mW
     - 57.7 mW
