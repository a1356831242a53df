Run 5: both levels routed, flat timing
======================================

With the fixes of runs 3 and 4 and the tile's M6 to M7 vias at a cut pitch of
0.34 by 0.08 um, both levels route clean and meet timing at both corners in
both modes. Slack in picoseconds, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * -
     - ``mbf_part``
     - ``mbf_tile``
     - Flat tile
   * - func setup WNS / TNS
     - +13.3 / 0
     - +3.8 / 0
     - +3.8 / 0
   * - func hold WNS / TNS
     - +9.3 / 0
     - +10.4 / 0
     - +9.3 / 0
   * - shift setup / hold
     - +4502.4 / +9.3
     - +4613.9 / +10.4
     - +4612.4 / +9.3
   * - global-route overflow
     - 0
     - 0
     -
   * - router violations
     - 0
     - 0
     -
   * - utilization
     - 59.7%
     - 50.4%
     -
   * - cells without taps, SLVT
     - 32,852, 8.9%
     - 17,890, 7.7%
     -
   * - clock at SS: mean, skew
     - 154.5, 31.3
     - 305.8, 42.9
     -

The top's clock reaches each partition's ``clk`` pin at 150.9 ps, and the
partition adds 154.5 ps, so partition registers see 305.4 ps against the
top's register mean of 305.8 ps. The macros' clock pins lie within 19 ps of
the register mean at both levels.

Flat timing with both levels' parasitics puts every boundary path within the
partition budgets. The tightest are ``fe_data`` (up to 456 of 485 ps),
``prm_*`` of ``u_part3`` (366 of 424 ps) and ``sum_*`` (at most 116 of
424 ps).

The tile's worst path, from the downlink decode at the centre of the south
edge to the address pins of the farthest focus macro, has 3.8 ps left across
29 stages. It was +34 ps before the via change moved some wiring. A register
for the table address near the macros would cost a cycle of the line-start
budget, which has none to spare, so the path stays as it is and is watched.

The tile has about 2,800 hold buffers, mostly between CIC and focus-table
registers, from the top's clock skew of 43 ps.

Not run at this point: DRC, LVS, grid, IR drop and power.
