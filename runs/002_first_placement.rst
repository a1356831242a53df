Run 2: first placement of both levels
=====================================

Both levels went through floorplan, scan swap, power grid, global placement
with scan stitching and placement repair, and were timed at SS with OCV and
uncertainty, with ideal clocks. The partition outline was set here at
160 x 76 um from the synthesized area: 4,377 um2 of cells, about 48 um2 of
taps and 1,873 um2 of macros need 11,660 um2 of core at 54%. The width of
160 um keeps the slices at 40 um and the tile at 660 um.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - Setup func
     - Setup shift
     - Hold (ideal)
     - Utilization
     - Cells
     - Chains
   * - ``mbf_part``
     - +47.5 ps
     - +4715.6 ps
     - -9.4 ps
     - 59.0%
     - 32,194
     - 1382 to 1383
   * - ``mbf_tile``
     - +70.0 ps
     - +4618.9 ps
     - -7.5 ps
     - 50.1%
     - 14,613
     - 778 to 779

The worst partition endpoints were the adder-tree stage registers and the
accumulators, at 21 to 26 logic levels; the tile's were the CIC integrators
and combs. Hold was left for the clock-tree stage. The scan swap and repair
raise the partition from 54% to 59%.

One change came from this run. With the tile's scan pins at the centre of the
south edge, ``scan_out[12]`` missed setup by 16.6 ps in shift mode, because
the chain's end crossed half the tile. Each partition's four scan pins now lie
on the south edge under that partition, and only the top's own scan pins stay
at the centre.
