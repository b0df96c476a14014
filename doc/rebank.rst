ILTX buffer rebank
==================

ILTX queues the switch core's packet segments for 32 channels in a 32 KB
buffer, 16 rows of 64 bytes for each channel, and keeps a record of every
row in a row store. Both were planned on the 256x128 single-port SRAM, a
shape that the new memory release withdraws. The block now uses the release's
64x256 and 256x32 shapes, and this page gives you the new memory organization
and what it changes at the top level.

The figures come from R26's final database, which is laid out on the
specification's outline, and from the R26 sign-off run, unless another run
or make target is named. The block is not signed off. Where a figure below
misses its limit, the text says so.


Buffer and row store
--------------------

The buffer is sixteen ``fakeram7_64x256`` macros (64 words of 256 bits,
33.25 x 46.80 um), eight banks deep. A bank is a pair of macros, with
bits 255:0 in one and bits 511:256 in the other, so every access moves a whole
64-byte row. Row r of channel c lives in bank ``(r[2:0] + c[2:0]) mod 8`` at
address ``{c, r[3]}``. The rows of each channel are therefore interleaved over
all eight banks, and the skew by channel keeps rows two apart, in one channel
or in neighbouring channels, in different banks. Every macro is single-port.
When a read and a write meet on one bank, the read goes ahead and the write
waits.

The row store is two ``fakeram7_256x32`` macros (8.36 x 42.00 um). It keeps
each row's start flag, end flag and byte count. One 32-bit entry holds the
records of rows 2k and 2k + 1 of channel c, in macro ``c[0]`` at address
``{c[4:1], k}``. Half of each macro's entries stay unused, because the row
store is sized by its port bandwidth and not by its capacity.


Read path
---------

A read lands in a register in the cycle after the macros take its address.
The scheduler's registered grant drives the address of every macro and the
chip enable of one bank. In the next cycle the macro access, the wire out of
the macro band and the eight-way select end in the read register
(``u_buffer/row_data``). The select is a two-way select in the channel of
each bank pair, steered by the bank of the last read (``u_buffer/read_bank``),
followed by a four-way select at the read register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Macro access in the typical-only Liberty view
     - 218 ps, timed as 240 ps with the 10% late derate that the constraints
       give a typical-only view (estimate)
     - ``fakeram7_64x256`` Liberty view, ``flow/constraints/iltx.sdc``
   * - Worst setup slack into the read register at SS
     - +31.5 ps at ``row_data[126]``, launched by ``read_bank[0]`` (estimate)
     - R26 sign-off run
   * - Read-register bits with less than 50 ps of slack at SS
     - 5 of 512 (estimate)
     - R26 sign-off run

The sign-off timing report keeps the worst path of each endpoint. At every
one of the 512 read-register bits that path starts at the select register,
so every path through the bank read data has at least +31.5 ps of slack.
Treat this as an estimate, because it rests on the typical-only SRAM model,
derated by 10% in place of a slow-corner view.


Latency
-------

The testbench's latency run measures 13 core cycles from the edge that
accepts a one-segment packet on an idle link to the edge that presents its
first data word with ``lane_valid``, against the limit of 13. The figure is
the worse of two measurements. In one every ``lane_ready`` is held at 1 and
the packet's arrival is swept over the metaframe (12 cycles). In the other the
lanes are read at the line rate, with one phase shared by every lane (10
cycles) and with phases for each lane set while the lane stage is stopped, in
stepped, random and fixed sets (13 cycles, reached with random phases), over
packets of 1 to 64 bytes (bench ``latency`` at 6f3201a, seeds 1 to 3). A
metaframe collision at the line rate, which has no limit, took 23 cycles in
the same run.


Withdrawn shape
---------------

``scripts/check_no_256x128.py`` fails when a netlist names any
``fakeram*_256x128`` macro. ``make signoff`` runs it among the project's
checks after the sign-off run. Run on R26's synthesized netlist
(``1_2_yosys.v``) and final netlist (``6_final.v``) by
``scripts/project_checks.sh``, it found none in either.


What changes for you
--------------------

Outline. The specification ("Floorplan") derives the outline from the
frozen RTL. 19,189 um² of cells and 25,600 um² of macros at 50% utilization
and 1.6 to 1 give a core of 378.86 x 237.60 um and a die of
383.18 x 241.92 um (92,700 um²), with a 2.16 um ring for the pins. R26 is
laid out on this outline.

Macro band. The eight banks stand side by side in a band two macros (93.6 um)
tall across the whole core. The row-store macros sit at the north edge in the
west part. The macros block M1 to M4, so the 576-bit pass-through and the
buffer's read and write buses cross the band on M5 to M7.

Pins. The pin sides and the pin order stay as they were. At 12 lanes the
south edge carries 828 lane pins and 576 pass-through entry pins, the north
edge 559 segment pins and 576 exit pins, and the west edge 168 pins for the
register port, the calendar, the clocks, the resets and test. The positions
are in the integration notes ("Pins").

Power and feed points. The 18 macros draw 84 mW at full read rate (5 mW for
each 64x256 macro and 2 mW for each 256x32, the specification's figures),
80 mW of it in the macro band. The block's grid is densest over the band, and
the chip feeds it through pads on the block's M9 straps, 50 um apart on each
rail, with VSS offset from VDD by half a pitch. The block's static drop limit
is 3% of 0.63 V, or 18.9 mV, on each rail below those feed points. In the
R26 sign-off run the drop was 11.3 mV on VDD and 11.9 mV on VSS, both worst
in the macro band between banks 2 and 3, so both rails are within the limit
(estimate, since the macros' power rests on the typical-only SRAM model). The
feed points and the drop share are in the integration notes ("Power").
