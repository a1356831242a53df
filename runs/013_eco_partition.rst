Run 13: the dead-element mask as an ECO of the routed partition
===============================================================

The dead-element mask (interface specification, section Dead-element mask)
was brought into the routed partition of run 11 by the ECO stage
(``make eco-build``: ``eco-part eco-equiv-part eco-designs eco-tile
eco-handoff eco-flat-timing``), and the changed partition was signed off
with its own configuration (``signoff run signoff/mbf_part_eco.toml -j 5
--record``, 22 minutes).

The change
----------

The RTL and test changes stand in ``eco/rtl.patch`` and ``eco/bench.patch``,
which make applies to a copy of the sources in ``build/eco/src``. The RTL
patch adds a 64-bit pending mask behind its own clock gate in the parameter
receiver, a 16-bit active mask in each slice, loaded at the commit, and an
OR of each element's active bit into its accumulator clear. The patched RTL
synthesizes to 29,098 cells against 29,220 for the frozen RTL: synthesis
restructures the whole partition, so a netlist from it would change far
more than the function does.

The ECO stage
-------------

A first version of the stage took the resynthesized netlist into the routed
database with the layout tool's netlist update. It added 1,188 cells (3.6%),
because the update rebuilt parts of all 64 accumulators' saturating adders
in the new synthesis's form, and setup at SS fell to +1.3 ps in the flow's
report. The stage now builds its target from the frozen routed netlist
itself (``eco/target.tcl``):

* the pending mask: one clock gate with a three-gate enable, 64 scan flops
  with a NOR2 each for the reset;
* the active mask: 64 scan flops in the slices, with an AOI221 each;
* each slice's clear tree, traced with its polarity from the clear gate
  (the OR of the commit and the inverted ``control_active[14]``), gives each
  of its 325 pins to the one accumulator that it feeds; each element gets an
  AND2 for the pins that read the inverted clear (64) and a NAND2 for those
  that read the clear (40), and three inverters left without loads go.

The target is proved equal to the patched RTL before use (``eco-target-part``,
with scan inputs tied low and ``scan_en`` held at 0), then the routed
partition takes it on with every frozen cell locked, the 128 new flops are
stitched into the chains by place (32 a chain), the new flops get leaf
clock buffers of their own, repairs touch failing paths only, the changed
nets are routed again, and fill goes back in. The routed result is proved
equal to the patched RTL as well.

::

   target: 104 element clear gates, 325 pins moved to them
   eco: 389 cells from the new netlist
   scan chains: 1414 1414 1414 1415
   eco: 1094 nets to route
   eco: routed: setup 10.3 ps, hold 7.1 ps
   router violations: 0
   antenna violations: 0
   wiring faults: 0
   eco: 32783 cells before, 33252 after, 498 added, 29 removed, 5 resized, 2 moved
   eco: outline and 637 pin shapes as frozen
   Verdict: EQUIVALENT (exit 0)

Counted by name against the frozen routed partition without fill and taps
(32,791 instances, the eight macros among them), the ECO adds 480 cells
(1.46%, limit 3%), removes 11, resizes 5 and moves 8; the sign-off frozen
check gives the same counts. The stage's own log counts 498 and 29, since 18
cells were replaced under their old names. Of the 480 new names: 128 mask
flops, 128 gates in front of them, 64 element clear gates under the
target's names and 47 gates under the netlist update's own (the update
rebuilt the rest of the 104 clear gates and a few of their neighbours), the
clock gate and a gate of its enable, 73 hold buffers (mostly on the new
scan links), 23 slew and load buffers on the commit and reset nets, 13
clock buffers and two others.

Timing in the flow's report before and after (extracted, ps):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (run 11)
     - After
   * - Setup, func, SS / FF
     - +13.7 / +244.3
     - +10.3 / +239.3
   * - Hold, func, SS / FF
     - +25.2 / +9.1
     - +21.7 / +7.1
   * - Setup, shift, SS
     - +4504.6
     - +4506.7
   * - Utilization, SLVT share
     - 59.6%, 9.5%
     - 60.3%, 9.4%

The worst path after the ECO is one that the netlist update lengthened: an
AND2 of its own (``eco4325``) sits on the data path of ``value[10]`` of
element 4 of the east line of slice 2, whose slack fell from +50.5 to
+10.3 ps. The update's command has no option to take the target literally.

Sign-off
--------

::

   PASS  frozen       3 of 3 items passed, 156 s
   PASS  slack        36 of 36 items passed, 450 s
   PASS  bench        15 of 15 items passed, 877 s
   PASS  gatesim      24 of 24 items passed, 1204 s
   PASS  ir           2 of 2 items passed, 1254 s
   PASS  drc          3 of 3 items passed, 1258 s
   PASS  mutants      2 of 2 items passed, 1301 s
   SIGNOFF PASS mbf_part-eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 11 (frozen)
     - Run 13 (ECO)
   * - Setup slack at SS, func / shift
     - +19.9 / +4508.3 ps
     - +19.5 / +4509.8 ps
   * - Hold slack at FF
     - +8.7 ps
     - +6.7 ps
   * - Clock skew, clock slew
     - 18.7 ps, 28.7 ps
     - 44.8 ps, 48.7 ps
   * - Static IR drop (limit 2%)
     - 1.79%
     - 1.79%
   * - Power on the workload
     - 57.6 mW
     - 57.7 mW
   * - Coverage, mutants (all, control)
     - 100%, 100%, 100%, 95%
     - 100%, 100%, 100%, 95%

The frozen check keeps the pins, their order and the outline of the frozen
partition. Mutants of the patched RTL that touch the mask are caught by the
run ``test=mask`` (for example the commit's load of ``mask_active`` stuck
at 0, an element's mask bit stuck at 0). The one control survivor, in
``mbf_read_sched.sv`` line 73 (``!capture_first`` stuck at 1), is the same
as in the frozen partition's draw and is not in the change. Clock skew and
slew rose with the new flops' leaf buffers and the new clock gate's branch;
both stay within sign-off's checks (slew limit 60 ps). Hold at FF fell by
2 ps, on the new scan links.

Worst paths
-----------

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
     - +19.5
     - 23
   * - func
     - setup SS
     - ``g_slice[1].u_slice.u_line_west.g_element[0].u_prefetch.sample_queue[0]$_DFF_P_``
     - ``g_slice[1].u_slice.u_line_west.g_element[0].u_accumulator.value[9]$_DFF_P_``
     - +20.5
     - 19
   * - func
     - setup SS
     - ``g_slice[2].u_slice.control_active[3]$_DFFE_PP_``
     - ``g_slice[2].u_slice.u_line_west.g_element[1].u_accumulator.value[9]$_DFF_P_``
     - +20.6
     - 24
   * - func
     - hold FF
     - ``g_slice[1].u_slice.u_line_east.g_element[6].u_engine.rate[2]$_DFF_P_``
     - ``g_slice[1].u_slice.u_line_east.g_element[6].u_engine.phase[5]$_DFF_P_``
     - +6.7
     - 1
   * - func
     - hold FF
     - ``g_slice[2].u_slice.u_line_east.g_element[0].u_accumulator.value[0]$_DFF_P_``
     - ``g_slice[2].u_slice.mask_active[8]$_DFFE_PP_``
     - +7.1
     - 1
   * - func
     - hold FF
     - ``g_slice[0].u_slice.u_tree.quads_q[0][1]$_DFF_P_``
     - ``g_slice[0].u_slice.mask_active[0]$_DFFE_PP_``
     - +7.1
     - 1
   * - shift
     - setup SS
     - ``prm_type[0]``
     - ``u_line_control.update$_DFF_P_``
     - +4509.8
     - 10
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[0].u_slice.u_line_west.u_macro.u_regfile``
     - +4524.9
     - 9
   * - shift
     - setup SS
     - ``fe_phase``
     - ``g_slice[0].u_slice.u_line_east.u_macro.u_regfile``
     - +4530.8
     - 9
   * - shift
     - hold FF
     - ``g_slice[1].u_slice.u_line_east.g_element[6].u_engine.rate[2]$_DFF_P_``
     - ``g_slice[1].u_slice.u_line_east.g_element[6].u_engine.phase[5]$_DFF_P_``
     - +6.7
     - 1
   * - shift
     - hold FF
     - ``g_slice[2].u_slice.u_line_east.g_element[0].u_accumulator.value[0]$_DFF_P_``
     - ``g_slice[2].u_slice.mask_active[8]$_DFFE_PP_``
     - +7.1
     - 1
   * - shift
     - hold FF
     - ``g_slice[0].u_slice.u_tree.quads_q[0][1]$_DFF_P_``
     - ``g_slice[0].u_slice.mask_active[0]$_DFFE_PP_``
     - +7.1
     - 1
