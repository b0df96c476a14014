ILTX integration
================

ILTX is a flat hard block between the switch core to its north and the PCS
and the receive block to its south. It takes 512-bit segments from the switch
core, sends 64b/67b words on 12 lanes to the PCS, takes the flow-control
calendar from the receive block and carries the receive block's 576-bit bus
through to the switch core. The chip supplies its clocks, resets, power and
test controls, and its paths to the ports must fit the budgets below. What
the ports and registers do is in the document "ILTX interface".

The figures come from the R26 sign-off run unless another run or make
target is named. They were taken with extracted parasitics on R26's final
database, which is laid out on the specification's outline (core
378.86 x 237.60 um, die 383.18 x 241.92 um). The block is not signed off.
Inside it, 290 endpoints (287 of them in the framer) miss setup at SS by up
to 42.4 ps, 4.6 ns in all, and the ``rx_clk`` registers on port paths lie
outside their window around the clock's mean (see "Clocks").


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Registers
     - Mean arrival at the registers, SS and FF (R26 sign-off run)
   * - ``core_clk``
     - 941 ps (1.0625 GHz)
     - 10 ns
     - all but those below
     - 375.1 ps and 253.8 ps
   * - ``rx_clk``
     - 1.000 ns
     - 10 ns
     - both pass-through stages and the calendar register
     - 367.3 ps and 260.3 ps
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - the request and acknowledge side of the register port
     - 109.3 ps and 68.7 ps

The three clocks are mutually asynchronous, so you may take them from
independent sources. Every crossing inside the block passes through a
synchronizer or is held by the register port's handshake, and its path is
bounded at 941 ps without clock latency. Each clock is timed with 28 ps of
setup uncertainty and 8 ps of hold uncertainty.

Keep all three clocks running while any reset is asserted. Each reset acts
only through flip-flops on a clock, and the register port needs both
``reg_clk`` and ``core_clk`` to see a core or reg reset.

The port budgets count from the clock's mean arrival at the block's
registers (last column), not from the clock pin, so balance the chip's clock
tree against these insertion delays. The registers on port paths must lie
within 5% of the period of that mean. On R26's final database the
``core_clk`` port registers lie at most 34.8 ps from it at SS (limit 47 ps).
The ``rx_clk`` port registers reach 57.8 ps at SS and 56.9 ps at FF, and miss
their limit of 50 ps (R26, ``make clock-report``). The clocks check of the
R26 sign-off run gives the same figures, with 145 of the 1,184 ``rx_clk``
port registers over the limit. The slacks under "Ports" are timed with the
clock as it arrives at each register, so they include this spread.


Resets
------

Each reset port (``core_rst_n``, ``rx_rst_n``, ``reg_rst_n``) is active low
and may be asserted at any time, for any width and in any order with the
others. At power-up, assert all three before you release any, and hold
``reg_rst_n`` for at least five ``reg_clk`` periods, so that the register
side has been reset before the core side of the register port takes a
request. One flip-flop in the domain's reset synchronizer takes it
asynchronously and holds it until two synchronizer stages have taken it, so a
pulse shorter than a clock period still resets the domain for two edges. The
release is synchronized the same way. You need not time the reset ports
against the clocks.

The table counts rising edges of the domain's own clock. Edge 1 is the first
edge after the reset port falls, and edge R is the first after it rises, or
edge 3 if that is later. No port accepts a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Reset
     - At the ports
     - Other domains
   * - ``core_rst_n``
     - ``seg_ready`` and every ``lane_valid`` fall at core edge 3, and
       ``seg_afull`` clears at edge 4 with the rest of the core domain. A
       segment accepted or a lane word taken at edges 1 to 3 is a normal
       transfer, and the segment is then lost with the queues. No transfer
       completes at edges 4 to R + 4, and the first can complete at edge
       R + 5. ``CONTROL.ENABLE`` returns to 0, so the lanes stay idle until
       the host sets it again. An open register request completes once,
       with ``reg_rdata`` 0.
     - The pass-through and the calendar run on.
   * - ``rx_rst_n``
     - The calendar clears to all XOFF at rx edge 4. A load at edges 1 to 3
       is taken and cleared again at edge 4, and loads at edges 4 to R + 2
       are ignored, so no new burst starts until the receive block loads a
       calendar after that. ``rxp_out_data`` keeps following
       ``rxp_in_data``, because the pass-through stages have no reset.
     - Bursts already started complete. The core domain and the register
       port run on.
   * - ``reg_rst_n``
     - ``reg_ack`` falls at reg edge 3, and ``reg_rdata`` clears at edge 4
       with the rest of the register side. An acknowledge can still rise at
       edge 1 or 2 for a request that is still up. A request dropped before
       its acknowledge is abandoned, may or may not have taken effect, and
       gets no acknowledge. A request raised after ``reg_rst_n`` rises, once
       ``reg_ack`` is 0, completes normally, only later.
     - The core side of the register port issues no request from core edge
       4 to core edge R + 2. The rest of the core domain runs on.

In shift mode ``test_mode`` holds every synchronized reset released.


Ports
-----

Each budget is the time that belongs to the chip's logic and wiring outside
the block. At an input the chip's path may take up to its budget after the
clock edge, and at an output the chip's path and the receiver's setup may
take up to its budget before the next edge. The minimum delay is 0 at both
ends, so an input may change at the clock edge itself, and an output is
timed against a receiver with no hold time. The block is timed with a
``BUFx2_ASAP7_75t_L`` driving each input and 10 fF on each output. The slack
columns are the worst of each group in the R26 sign-off run, in function
mode.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 7 38 12 12

   * - Ports
     - Edge
     - Clock
     - Budget
     - Registers at the ports
     - Setup slack at SS
     - Hold slack at FF
   * - ``seg_valid``, ``seg_data``, ``seg_channel``, ``seg_start``,
       ``seg_end``, ``seg_empty``
     - north
     - core
     - 425 ps
     - the input register of ``u_seg_in`` (``in_data``, ``in_channel``,
       ``in_select``, ``in_start``, ``in_end``, ``in_empty``), and for
       ``seg_valid`` also ``in_valid``, ``seg_ready`` and
       ``stat_seg_accepted``
     - +153.9 ps
     - +2.4 ps
   * - ``seg_ready``, ``seg_afull``
     - north
     - core
     - 425 ps
     - ``u_seg_in/seg_ready`` and ``u_seg_in/seg_afull``
     - +236.2 ps
     - +66.8 ps
   * - ``lane_data``, ``lane_valid``
     - south
     - core
     - 330 ps
     - each lane's output stage (``g_lane[i].u_lane/lane_data`` and
       ``lane_valid``)
     - +374.6 ps
     - +28.9 ps
   * - ``lane_ready``
     - south
     - core
     - 330 ps
     - only its own lane's output stage, skid entry and queue count
     - +118.6 ps
     - +6.1 ps
   * - ``rxp_in_data``
     - south
     - rx
     - 400 ps
     - stage A (``u_rx_pass/stage_a``)
     - +231.4 ps
     - +17.2 ps
   * - ``rxp_out_data``
     - north
     - rx
     - 400 ps
     - stage B (``u_rx_pass/rxp_out_data`` in the netlist)
     - +226.3 ps
     - +17.7 ps
   * - ``fc_valid``, ``fc_xon``
     - west
     - rx
     - 470 ps
     - the calendar register (``u_fc_in.calendar``)
     - +190.0 ps
     - +37.6 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - west
     - reg
     - 4 ns
     - ``u_reg_port.req_sample`` for the request, and the held fields
       ``hold_write``, ``hold_addr`` and ``hold_wdata``; ``reg_req`` also
       reaches ``reg_ack``, ``req_dropped`` and the forward decision
     - +5,842.8 ps
     - +10.9 ps
   * - ``reg_ack``, ``reg_rdata``
     - west
     - reg
     - 4 ns
     - ``u_reg_port.reg_ack`` and ``u_reg_port.reg_rdata``
     - +5,765.1 ps
     - +58.5 ps
   * - ``scan_in``, ``scan_out``
     - west
     - per chain
     - 200 ps
     - the first and last flip-flop of each chain
     - +289.9 ps
     - +5.0 ps

Every group meets setup at SS and hold at FF, in both modes. The smallest
hold margins are at the segment bus (``seg_data[330]``, +2.4 ps), the first
flip-flop of scan chain 0 (+5.0 ps) and ``lane_ready[2]`` (+6.1 ps).


Pins
----

Each pin is a 0.024 x 0.24 um shape on a routing track, with its outer end on
the die edge. Every bus is in index order, from west to east on the north and
south edges and from north to south on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 8 8 56 28

   * - Edge
     - Layer
     - Order
     - Position in R26
   * - south
     - M5
     - lanes 0 to 11 from west to east, each lane's ``lane_data`` bits,
       ``lane_valid[i]`` and ``lane_ready[i]`` together (69 pins), then
       ``rxp_in_data`` at the east end
     - lanes x 4.48 to 293.24 um, entry x 295.98 to 378.78 um
   * - north
     - M5
     - ``seg_afull``, ``seg_ready``, ``seg_valid``, ``seg_start``,
       ``seg_end``, ``seg_channel``, ``seg_empty``, ``seg_data``, then
       ``rxp_out_data`` at the east end
     - segment bus x 4.57 to 293.68 um, exit x 295.98 to 378.78 um
   * - west
     - M4
     - from north to south ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``fc_valid``, ``fc_xon``,
       ``core_clk``, ``rx_clk``, ``reg_clk``, ``core_rst_n``, ``rx_rst_n``,
       ``reg_rst_n``, ``test_mode``, ``scan_en``, then ``scan_in[k]`` and
       ``scan_out[k]`` in pairs
     - y 236.89 down to 5.00 um

At 12 lanes that is 1,404 pins on the south edge, 1,135 on the north edge and
168 on the west edge. ``flow/scripts/pins.tcl`` places the pins from the
die's size. The hand-off read-back (``make handoff-check``) found all 2,707
signal pins of the abstract and of the GDS at these places and layers.


Pass-through
------------

``rxp_out_data`` is ``rxp_in_data`` two ``rx_clk`` edges later. Stage A sits
at the east end of the south band above the entry pins, and stage B at the
east end of the north band under the exit pins. The entry and exit pins share
one x range, so the bus runs straight across the block and crosses the macro
band on M5 to M7. Neither stage has a reset, so ``rxp_out_data`` is unknown
until two edges after the first known input, and an ``rx_rst_n`` reset passes
data through. Both stages are on the ``rx_clk`` scan chains, so in shift mode
``rxp_out_data`` follows the shifted pattern.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slack at SS
     - Hold slack at FF
   * - ``rxp_in_data`` to stage A
     - +231.4 ps
     - +17.2 ps
   * - stage A to stage B
     - +569.0 ps
     - +10.0 ps (bit 569)
   * - stage B to ``rxp_out_data``
     - +226.3 ps
     - +17.7 ps

All figures are from the R26 sign-off run.


Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at the SS corner. Its
supply pins are its M9 straps, 1.6 um wide, which alternate between VDD and
VSS every 2 um across the whole core. The M8 straps under them stand every
4 um for each rail over the macro band and north of it, and every 8 um south
of it. The sixteen buffer macros draw 80 mW in the macro band at full read
rate (5 mW each, the specification's figure), so the grid is densest there.
With the workload's activity the block draws 175 mW at the typical corner,
54 mW of it in the 18 macros (R26 sign-off run, estimate, since the macros'
power rests on the typical-only SRAM model).

The chip feeds the block through pads on the M9 straps. Each pad is a 16 um
square, and each rail's pads stand on a 50 um grid, with VSS offset from VDD
by half a pitch in both directions. A pad feeds the four straps of its net
that it covers, at its centre. ``signoff/iltx.toml`` lists the feed points
(``[power]``, ``sources``) as ``flow/scripts/ir_drop.tcl`` writes them.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - Pad centres (um, from the die's south-west corner)
     - Feed points
   * - VDD
     - 40, in 8 columns and 5 rows
     - x = 14.66 + 50i for i = 0 to 7, y = 14.66 + 50j for j = 0 to 4
     - 160
   * - VSS
     - 35, in 7 columns and 5 rows
     - x = 39.66 + 50i for i = 0 to 6, y = 39.66 + 50j for j = 0 to 4
     - 140

The pattern starts at the core's south-west corner. A pad counts where its
centre lies on the core, which the M9 straps span from edge to edge. VSS's
eighth column would stand beyond the die, so VSS has seven columns. Its top
row, at y = 239.66 um, stands 0.1 um inside the core's north edge and
reaches 5.7 um beyond the die's: the chip's grid must give those seven pads
too, and connect each to the block's straps under its centre. Without that
row the north edge lies 50 um from the nearest VSS pad, and the drop there
rose from 2.24% to 3.41% in the estimate on R26's tree database
(``make ir-drop IR_STAGE=4_cts``). Up to R26 the block assumed no pad there.

The block's static drop limit is 3% of the supply on each rail (specification,
"Floorplan"), computed with the block fed at these points and the feed points
held ideal. At 0.63 V that is 18.9 mV from the feed points to any cell. The
drop of the chip's grid, bumps and package down to the feed points adds to
it, so your budget for the chip must leave the block 18.9 mV on each rail
below the feed points.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
   * - VDD
     - 11.3 mV (estimate)
     - a ``core_clk`` delay buffer in the channel between banks 2 and 3 of
       the macro band, at (133.7, 145.0) um
   * - VSS
     - 11.9 mV (estimate)
     - a buffer of ``u_buffer`` in the same channel, at (153.2, 169.0) um

Both rails are within the limit. The figures are from the R26 sign-off run,
which takes the workload's power and adds the specification's
full-read-rate figure to each macro's own, 259 mW in all. The sign-off check
states them as 1.61% and 1.69% because it takes its percentage of 0.7 V.
``make ir-drop IR_STAGE=6_final`` on the same database, with every net at an
activity of 0.5 and each macro at the specification's figure alone (252 mW),
reads 11.8 mV on VDD and 13.6 mV on VSS (estimate).


Scan
----

Scan shift runs at 100 MHz. Set ``test_mode`` and ``scan_en`` to 1 and drive
the shift clock into all three clock ports. ``test_mode`` holds every
synchronized reset released and opens every clock gate. In function mode
hold both at 0. Each chain holds the scan flip-flops of one clock only, so no
chain needs a lockup latch. Synchronizer and reset-synchronizer stages are on
no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Flip-flops
   * - 0 to 19
     - ``core_clk``
     - 954 or 955
     - 19,094
   * - 20 to 22
     - ``rx_clk``
     - 394 or 395
     - 1,184
   * - 23
     - ``reg_clk``
     - 85
     - 85

The lengths are from R26's chain report, 20,363 flip-flops in all.

``flow/scripts/scan_stitch.tcl`` orders each clock's scan flip-flops by place,
along a serpentine through horizontal bands 10.8 um tall, from south to north
and from west to east and back, and cuts that path into chains of equal
length. Once the clock trees are built, each chain is reordered so that the
flip-flops of one clock subtree and one leaf follow each other, keeping its
members and its last flip-flop. Every stage inverts, and a chain of odd
length ends in an inverter, so ``scan_out`` repeats ``scan_in`` unchanged as
many shift cycles later as the chain is long. Every chain ends on a
flip-flop that reset sets to a known value, so ``scan_out`` is known after a
reset in function mode. The flow writes the order of every chain into
``scan_chains.tcl`` among its results and a summary into ``scan_chains.txt``
among its reports, both generated for each layout. The project's shift
simulation (``scripts/scan_shift.sh``) shifts the chains of one clock at a
time with the other clocks stopped. It passed on every chain of R26's final
netlist (``scripts/project_checks.sh``).


Routing
-------

The block routes its signals on M1 to M7 and its power mesh on M8 and M9.
Treat the whole outline as blocked on M1 to M9 and route no chip wire across
it. Connect the signal pins on M5 at the north and south edges and on M4 at
the west edge, and the supplies on the M9 straps at the feed points.


What the chip supplies
----------------------

- ``core_clk``, ``rx_clk`` and ``reg_clk`` at their periods, from any
  sources, running whenever a reset is asserted, and the 100 MHz shift clock
  on all three in shift mode.
- A clock tree balanced against the block's insertion delays, since the port
  budgets count from the clock's mean arrival at the block's registers.
- ``core_rst_n``, ``rx_rst_n`` and ``reg_rst_n``, active low, with no timing
  against the clocks.
- ``test_mode`` and ``scan_en`` at 0 in function mode, and at 1 with the
  chains driven in shift mode.
- Paths to every port that fit its budget with a ``BUFx2_ASAP7_75t_L``
  driver or stronger and at most 10 fF of load.
- The receive block's bus at the east end of the south edge and the switch
  core's end of it at the same x range on the north edge.
- Pads on the M9 straps at the feed points, and a chip grid that leaves the
  block 18.9 mV of drop on each rail below them.
- No chip wiring over the block.
