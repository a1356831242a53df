Run 31: release 2.0 measured by clock and hold class
====================================================

Release 2.0 signs off at 833 ps, but its hold repair pays for the clock
structure: 8,722 hold buffers in the tile. This run measures the routed
layouts of run 29 (the build that run 30 repeated byte for byte) with two
new scripts, before any change to the clock.

``flow/hold_classes.py`` follows each hold buffer of a routed netlist
through the buffers and inverters behind it to the pins it feeds, and
counts it under the class of each pin. A buffer that feeds two classes
counts in both, and once in the total. The write data reaches ``wd_in``
through an inverter after the write-buffer registers, so the inverters
must be followed: through buffers alone, 109 of the top's focus-macro
buffers count as other. ``flow/macro_report.tcl`` reads the routed top
with its extracted parasitics at SS and FF.

Hold buffers by class
---------------------

::

   python3 flow/hold_classes.py build/flow/mbf_part/final.v
   python3 flow/hold_classes.py build/flow/mbf_tile/final.v --block mbf_part

.. list-table::
   :header-rows: 1

   * - Class
     - ``mbf_part``
     - ``mbf_tile`` top
   * - Scan input
     - 859
     - 882
   * - Focus-macro input
     - 0
     - 553 (all at ``wd_in``: ``u_ram1`` 367, ``u_ram2`` 186)
   * - Delay-line macro input
     - 93
     - 0
   * - Other register and port pins
     - 849
     - 177
   * - Total
     - 1,783
     - 1,590

Half of the partition's and more than half of the top's hold buffers sit on
scan inputs. The chains are stitched by place after global placement, so a
hop joins two flops of different clock leaves wherever the snake crosses a
leaf boundary: 3,643 such hops in the partition and 2,028 at the top, of
which 832 and 686 carry buffers.

Focus macros
------------

``flow/macro_report.tcl`` gives each focus macro's clock arrival, the mean
arrival of the registers that launch into it, the lead between them, and
the worst setup and hold slack at each input group and at the enable of the
macro's clock gate.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock pin, SS / FF (ps)
     - Lead, SS / FF (ps)
     - Setup at SS: addr, ce, we, wd, gate enable (ps)
     - Hold at FF: addr, wd (ps)
   * - ``u_ram0``
     - 217.8 / 134.2
     - 68.8 / 44.4
     - 77.7, 121.6, 106.9, 399.2, 146.2
     - 90.5, 34.3
   * - ``u_ram1``
     - 260.8 / 166.5
     - 27.9 / 17.7
     - 152.5, 168.6, 240.5, 334.2, 193.4
     - 88.7, 31.6
   * - ``u_ram2``
     - 253.3 / 165.1
     - 29.3 / 16.9
     - 36.9, 105.3, 135.3, 117.2, 71.7
     - 132.8, 29.6

The leads spread over 40.9 ps at SS and 27.4 ps at FF. The macro that leads
by 44 ps at FF needs no hold buffer, the two that lead by 17 ps need 367 and
186. The least setup at a macro input is 36.9 ps, at ``u_ram2``'s address,
so a lead of 35 to 40 ps at FF can be paid for on all three without moving
the write-buffer registers.

Clock pins and registers
------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - SS (ps)
     - FF (ps)
   * - Partition clock pins ``u_part0`` to ``u_part3``
     - 147.6, 127.6, 128.7, 158.3 (spread 30.8)
     - 97.4, 73.0, 82.6, 105.8 (spread 32.7)
   * - Top registers, mean
     - 286.6
     - 175.6
   * - ``dl`` link registers (9), offset from the mean
     - -14.4
     - -17.6
   * - ``ul`` link registers (20), offset from the mean
     - -19.8
     - -4.5
   * - Top register skew, all
     - 41.9
     - 40.1
   * - Top register skew without the link registers
     - 33.9
     - 35.3

The figures that the clock report also gives (skew, memory and partition
pins) are the same there. The partition's own clock report gives a register
skew of 13.6 ps at SS and 12.0 ps at FF; sign-off gives 12.6 ps.
