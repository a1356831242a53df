Run 34: flat timing with the delay-line macros at 10%
=====================================================

Both levels were built from 8ccfab6, whose design, constraints and flow are
those of release 2.1 (d168843). Flat timing of that build gave the figures
of run 32 unchanged (setup +0.6 ps at SS, hold +5.8 ps at SS and +7.1 ps at
FF, the same boundary shares and latencies). Flat timing then ran twice on
these routed levels, in both modes, at SS and FF:

- before: ``flow/flat_timing.tcl`` of 6c013b2, which adds the report of
  the paths that a delay-line macro launches or captures and changes no
  constraint;
- after: ``flow/flat_timing.tcl`` and ``constraints/mbf_part.cells.sdc``
  of d302bfc, which apply the partition's constraints on its own cells to
  each partition copy, the delay-line macros' 10% derate among them. This
  run called the script directly on the same build folder, so that the
  levels were not rebuilt for the partition's changed constraints file.

Cause
-----

Flat timing read only the tile's constraints, whose 10% macro derate
names the focus macros (``fakeram_256x128``), and repeated the partition's
hold exception by hand on each copy. The partition's own 10% derate of
``fakeregfile_64x64`` was not applied, so the 32 delay-line macros carried
the 5% of characterized cells. Their read arc ``rclk`` to ``rdata_out``
(218 ps in the macro's view) was timed at 228.9 ps late and 207.1 ps early,
in place of 239.8 and 196.2 ps.

Before and after
----------------

Worst slack in ps of the paths that a delay-line macro launches, mode
``func``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Check
     - Before
     - After
     - Read arc in the path
   * - setup, SS
     - +473.6
     - +462.7
     - 228.90 to 239.80 ps
   * - hold, SS
     - +153.8
     - +142.9
     - 207.10 to 196.20 ps
   * - setup, FF
     - +521.6
     - +510.7
     -
   * - hold, FF
     - +178.4
     - +167.5
     - 207.10 to 196.20 ps

The worst setup path at SS runs from
``u_part3/g_slice[1].u_slice.u_line_east.u_macro.u_regfile``
(``rdata_out[44]``) through one ``AO32x1`` to
``g_element[5].u_prefetch.current_word[4]``; data arrival moves from 587.91
to 598.81 ps against a required time of 1,061.51 ps. The worst hold path at
FF runs from ``u_part0/g_slice[2].u_slice.u_line_east.u_macro.u_regfile``
(``rdata_out[37]``) to ``g_element[4].u_prefetch.next_word[5]``; arrival
moves from 380.58 to 369.68 ps against 202.21 ps required. In mode
``shift`` the launched paths move by the same 10.9 ps (hold +153.8 to
+142.9 at SS, +178.4 to +167.5 at FF).

Paths that a delay-line macro captures do not change (setup +29.4 ps at
SS, hold +20.3 ps at FF and +87.1 ps at SS), since the derate acts on cell
delays and not on the macros' setup and hold checks. The flat worst slacks
do not change either: setup +0.6 ps at SS (the partition's own path from
``control_active`` to an accumulator), hold +5.8 ps at SS and +7.1 ps at
FF, link paths and boundary shares as in run 32. No delay-line macro lies
on those paths.

Checks of the change
--------------------

- The first after run had the hold exception under ``current_instance``,
  whose relative names the timer did not resolve: the exception found no
  cells, and 6,202 ps of hold TNS appeared at the write-buffer columns (-14.7
  ps at FF). The exception now counts its names from ``part_scope``, and
  flat timing stops if it finds no cells or pins in a copy. With a misspelt
  column pattern the script stopped with that error (exit 1).
- Partition synthesis with the new constraints file gave a netlist byte for
  byte equal to that of 8ccfab6.
