Run 4: first routing of the tile
================================

The tile was taken to global route on the routed partition's views. Detailed
routing was not started, because setup was 25.4 ps short at global route.

::

   -49.6  u_dl_rx.packet_q[1] -> u_focus_table.u_ram2/addr_in[6]
   -41.7  fe_data[198] -> u_part3/fe_data[6]
   -20.8  u_part3/clk -> u_cic3.sum_pair_q/D

Three causes were found:

* The focus macros' clock pins were hung beside the leaf that drives a
  partition's clock pin (170 ps), while the top's registers sit at 375 ps, so
  the macros captured 200 ps early. Macros now hang only beside leaves that
  drive registers.
* Hold repair after the tree put buffers on ``fe_data`` nets. Those nets run
  1 um from the north pin into the partition over no rows, so the buffers
  landed in the band 80 um south: nine buffers and 230 ps on a 60 ps budget.
  The tile's ``fe_data`` nets are now left untouched by repair.
* The partition drove ``sum_pair`` with an INVx1 into a long top wire, which
  its timing view read as 962 ps at that load. Every switching port of both
  levels now gets a BUFx4f.

With the first two fixes (run 4b) the tile reached the tree with setup
-22.9 ps and hold -9.1 ps (TNS -572 ps, 2,037 hold buffers). The remaining
hold miss was on ``fe_data`` at FF by 3.6 ps: the top register that the
SDC takes as the mean reference stands 20 ps ahead of the partition's
register mean, and with the nets untouched the top can't pad them. The
partition now checks hold on ``fe_data``, ``prm_*``, ``fe_phase`` and
``rst_n`` against an input that changes 25 ps early, so the padding sits
inside the partition next to its pins. The specification's limit on those
budgets (a minimum input delay of at most 0) allows it.
