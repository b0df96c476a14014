R26: late rx leaves' delay chains spread from feed to leaf
==========================================================

R26 is R24 built again from an empty build folder on a new machine, with
one change at the tree step: the delay chains that the port clock step puts
in front of late rx leaves are spread evenly along the way from their feed
to their leaf (``port_spread_chain`` in ``flow/scripts/port_clock_delay.tcl``).
In R24 the 39 buffers of the two chains had been inserted at their leaves'
inputs and stood within 4 x 3.5 um after legalization; the router needed
three passes for the 13 markers among their nets, and on the routed
database the rx port registers behind them lay 65.0 ps from the rx mean at
SS, where the tree step had balanced them to 47.5 ps
(``runs/r24_late_port_leaves.rst``).

It ran with ``make flow-stages FLOW_THROUGH=grt FLOW_THREADS=8`` and then
``make flow-stages FLOW_THROUGH=route FLOW_THREADS=14``.

Stage keys and times
--------------------

Synthesis, floorplan and placement came out with R24's keys
(``3c87b63f4da4``, ``74f7cf118cb9``, ``62fff0a795f6``), so the rebuild gave
the same inputs to the tree step. This machine ran them faster than R24's:

.. list-table::
   :header-rows: 1

   * - Stage, 8 threads
     - R24 (R23's synthesis to placement)
     - R26
   * - synth
     - 839 s
     - 294 s
   * - place
     - 2,220 s
     - 757 s
   * - cts
     - 2,416 s
     - 1,012 s
   * - grt
     - 3,550 s
     - 1,456 s

A fault of the stage runner showed in this run: the keys were taken when
``make flow-stages`` started, and the spreading was written while
placement ran, so the tree stage ran the new script and was stamped with
the old key. The results were stamped again with ``make flow-adopt
FLOW_ADOPT=grt`` (the script had its final content before the tree step
sourced it), and ``scripts/flow_stage.py`` now takes the keys again at each
stage's end and writes no stamp when they changed while it ran.

Tree step
---------

.. code-block:: text

   Port clocks: clkbuf_leaf_2_rx_clk (7 registers, 76.2 ps late) fed from rx_clk (37.2 ps, 42.7 um away); 0 buffers of its old branch removed
   Port clocks: clkbuf_leaf_1_rx_clk (13 registers, 74.7 ps late) fed from rx_clk (38.6 ps, 39.5 um away); 3 buffers of its old branch removed
   Port clocks: clkbuf_leaf_2_rx_clk chain of 20 buffers spread over 42.6 um from its feed
   Port clocks: clkbuf_leaf_2_rx_clk takes 20 delay buffers, 1.9 ps from the mean
   Port clocks: clkbuf_leaf_1_rx_clk chain of 20 buffers spread over 39.4 um from its feed
   Port clocks: clkbuf_leaf_1_rx_clk takes 20 delay buffers, -0.0 ps from the mean
   Port clocks after the late leaves: rx_clk 1184 registers at slow: 32.9 ps early, 47.8 ps late of the mean 390.4
   Port clocks after the late leaves: rx_clk 1184 registers at fast: 38.4 ps early, 48.3 ps late of the mean 269.3

The same leaves were found late as in R24 and take 40 buffers in place of
39; the rx port registers lie within 47.8 ps of the mean at SS and 48.3 ps
at FF (R24: 47.7 and 48.3), inside the 50 ps window in the flow's
estimate. ``make clock-report CLOCK_STAGE=4_cts`` was not run on this
database, and whether the spreading holds the window after routing is
not yet known.

Flow's estimate at SS
---------------------

.. list-table::
   :header-rows: 1

   * - Step
     - R24
     - R26
   * - Hold buffers at the tree step
     - 4,530
     - 4,526
   * - After the tree's repair, setup and hold at SS
     - -0.6 ps, -5.4 ps
     - -0.6 ps, +12.4 ps (FF +9.8 ps)
   * - Global route
     - no overflow, 1,943,139 um
     - no overflow, 1,942,423 um
   * - Global route's repair
     - 1,382 s, 447 hold buffers
     - 668 s, 432 hold buffers
   * - End of global route, setup
     - -7.0 ps (11 endpoints)
     - -2.7 ps (4 endpoints)
   * - End of global route, hold at SS and FF
     - +10.2 ps, +10.0 ps
     - +14.3 ps, +9.6 ps

Layer use at global route is within 0.2 points of R24's (M2 46.12%, M3
36.06%, M4 32.74%, M5 14.87%, M6 27.43%, M7 2.15%).

Detailed route
--------------

The router runs at 14 threads with jemalloc, at the flow's defaults. In the
first build it started at 15:27 and its first pass left 52,726 violations in
20 min at a peak of 47.8 GB; that session ended in the second pass. The
second build (below) routed to its end with ``make flow-stages
FLOW_THROUGH=route FLOW_THREADS=14``:

.. list-table::
   :header-rows: 1

   * - Pass
     - R24, violations after it
     - R26, violations after it
     - R26, wall time
   * - 0
     - 52,341
     - 52,726
     - 38 min 30 s
   * - 1
     - 5,713
     - 5,698
     - 43 min 9 s
   * - 2
     - 3,852
     - 3,952
     - 21 min 7 s
   * - 3
     - 136
     - 137
     - 12 min 5 s
   * - 4
     - 14
     - 1
     - 2 min 37 s
   * - 5 to 63
     - 13, 13, then 0 after the eighth
     - 1 in every pass, about 10 s each
     -

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          M2
   Metal Spacing        1
   Total wire length = 1647521 um.
   [INFO ANT-0002] Found 0 net violations.
   5_2_route                       7700          47799

The stage took 7,705 s (R24: 10,610 s), peak 47.8 GB, and left one marker:
M2 metal spacing at (155.62, 108.99) um between the buffer macro
``u_buffer/g_bank[3].u_low/u_macro`` and the net
``u_buffer/bank_data[1735]`` at its pin edge, which the router did not
clear in 59 passes. There is no antenna violation. The route ECO's router
works on the same marker.

Routed and extracted
--------------------

The route ECO stage extracts the routed database in a session of its own
and reads it before any repair:

.. code-block:: text

   Timing routed, before the ECO, slow: setup WNS -31.9 ps, TNS -1.6 ns; hold WNS -1.9 ps, TNS -0.0 ns
   Timing routed, before the ECO, fast: setup WNS 268.4 ps, TNS 0.0 ns; hold WNS -21.8 ps, TNS -0.1 ns
   Timing routed, before the ECO: 145 setup and 16 hold endpoints violated

R24 read setup -51.3 ps at SS (343 endpoints, -5.3 ns) and hold -25.0 ps at
FF here. Against R26's own estimate at global route (-2.7 ps, hold
+14.3 ps and +9.6 ps), extraction takes 29 ps of setup at SS and 31 ps of
hold at FF.

``make clock-report CLOCK_STAGE=5_2_route_routed``, with the same SPEF
linked as ``5_2_route_routed.spef``:

.. code-block:: text

   ok:   18 macros lead the registers by 50 +/- 20 ps at slow
   clock      corner registers      min     mean      max     skew   offset
   core_clk   slow       2286    340.0    363.4    398.4     58.4     34.9
   core_clk   fast       2286    229.6    245.7    270.1     40.4     24.0
   rx_clk     slow       1184    324.4    365.9    423.5     99.0     57.6
   rx_clk     fast       1184    219.8    258.8    315.7     95.9     56.8
   reg_clk    slow         79    105.7    109.3    113.8      8.1      4.5
   reg_clk    fast         79     65.0     68.6     73.4      8.4      4.8
   FAIL: rx_clk port registers at slow reach 57.6 ps from the mean, window 50.0 ps
   FAIL: rx_clk port registers at fast reach 56.8 ps from the mean, window 50.0 ps

All 18 macro leads now pass on a routed database (R24's routed database
had ``g_bank[6].u_low`` at 28.7 ps). The rx port registers reach 57.6 ps
from the mean at SS, where R24's routed database read 65.0 ps, so spreading
the chains gained 7.4 ps and is not enough. The cause is in the estimate
the port clock step balances against: it put the rx mean at 390.4 ps at
SS, and routed and extracted the mean is 365.9 ps, 24.5 ps earlier, while
the delay chains, whose delay is mostly the buffers' own, keep their
registers about as late as estimated (423.5 ps against 390.4 + 47.8 =
438.2 ps). The step therefore needs either a parasitic estimate of the
tree that matches extraction or room for the difference; neither is in
the flow yet.

Route ECO
---------

With the cells that its repair leaves unchanged locked while it legalizes
(``ECO_LOCK_UNCHANGED``, first run here):

.. code-block:: text

   [INFO RSZ-0038] Inserted 23 buffers in 20 nets.
   [INFO RSZ-0094] Found 224 endpoints with setup violations.
   [INFO RSZ-0046] Found 170 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 51 hold buffers.
   route_eco: 162395 unchanged cells locked for legalization
   route_eco: 498 nets to reroute, 231 of them new

The repair's own estimate ends at setup +6.0 ps (73 cells resized, 21
buffers inserted on setup paths) and hold +10.0 ps at SS. R24's ECO, with
every cell free, rerouted 1,280 nets (324 new); with the unchanged cells
locked, 498 nets lose their wires.

Global-route estimate against extraction
----------------------------------------

``make rc-correlation`` (``flow/scripts/rc_correlation.tcl``, 2 threads)
reads the routed database, routes it globally again with the flow's layer
reserves, estimates every net from those routes as the flow does at global
route, and then annotates the ECO stage's SPEF of the same database. The
estimate gives back the flow's figures at global route (setup -2.7 ps, hold
+14.3 ps at SS and +9.6 ps at FF), and the SPEF the extracted ones above.
For the 1,710 worst setup endpoints at SS after extraction (the 500 worst
of each path group), extracted less estimated:

.. code-block:: text

   rc_correlation: 1710 worst endpoints at slow, extracted less estimated on average: slack 16.9 ps, data arrival -45.9 ps (launch clock latency 0.0 ps of it), capture clock -46.0 ps, required time -29.0 ps

OpenSTA gives no separate launch latency with propagated clocks (it is in
the data arrival). Over the 144 of those endpoints that fail after
extraction (135 of them ``u_framer/carry_term`` and ``s4_data_term``,
8 ``u_buffer/row_data``), slack moves by -25.0 ps on average: the capture
clock comes 40.3 ps earlier, and the data arrival only 15.2 ps earlier.
Extracted, the clock trees are faster than the estimate made them (the rx
mean by 24.5 ps, above), while the data paths, launch clock included, gain
less: on these paths about 25 ps of extra data delay against the estimate,
if the launch clock moves as the capture clock does. Net by net, at SS:

.. code-block:: text

   rc_correlation: wire capacitance at slow, signal nets: estimate 306.5 pF, extracted 291.1 pF, ratio 0.950
   rc_correlation: wire capacitance at slow, clock nets: estimate 9.2 pF, extracted 6.9 pF, ratio 0.748
   rc_correlation: signal nets with an estimate under 1 fF: 114430, estimate 37.9 pF, extracted 21.9 pF, ratio 0.577
   rc_correlation: signal nets with an estimate of 1 to 5 fF: 33655, estimate 76.7 pF, extracted 71.2 pF, ratio 0.929
   rc_correlation: signal nets with an estimate over 5 fF: 15514, estimate 191.9 pF, extracted 198.1 pF, ratio 1.032

The estimate overstates the clock nets' capacitance by a third, which is
why the extracted trees are faster, and the short signal nets' by
about 70%, while it understates the long signal nets' by 3%. The
framer's failing paths are made of long nets, whose extra capacitance
alone gives only part of the 25 ps; their wire resistance has not been
compared yet. The estimate is thus pessimistic for clock wires and
optimistic for the framer's wide data paths, and the flow's repair at
global route and the port clock step at the tree both work against figures
that extraction moves. A correction (layer figures for clock nets apart
from signal nets, or a setup margin at global route of the size measured
here) has not yet been tried. The script ran here for the first time; its
first three runs stopped on faults of its own (a method that OpenSTA's
path ends lack, an output port taken as a pin, and a wire length that odb
returns as a pointer), each fixed before the next.

Second build on a new machine
-----------------------------

The build folder did not survive into the next session, whose machine was
new, so R26 was built again from committed files with ``make flow-stages
FLOW_THROUGH=grt FLOW_THREADS=8``. Every stage came out with the keys
above. This machine ran the stages at about the speed of R24's (synth
412 s, floorplan 83 s, place 1,265 s, cts 2,555 s), not of the first R26
build's.

VSS feed at the north edge
--------------------------

``make ir-drop IR_STAGE=4_cts`` on the tree database (every net at activity
0.5, the macros at their full-rate power, 0.251 W; placement parasitics)
read VDD 1.91% (12.1 mV) and VSS 3.41% (21.5 mV) at (96.9, 238.1) um, the
top row of the channel between the two row-store macros, where R17's
sign-off run and R24's routed database put the worst point too. The VSS
pads' top row there is 50 um south of the north edge, where VDD has one
25 um south of it.

That row was missing from the feed points. Each rail's pads stand on a
50 um grid from the core's south-west corner, VSS offset by half a pitch,
so VSS's fifth row has its centres at y = 239.66 um, 0.1 um inside the
core's north edge, on the M9 straps, which run to 239.77 um. The script
kept only centres more than 1 um inside the edge and so left the row out,
and the integration notes said that it fell on or beyond the edge. With the
row counted (140 VSS feed points in place of 112, ``flow/scripts/ir_drop.tcl``
and ``signoff/iltx.toml``), the same estimate on the same database reads
VSS 2.24% (14.1 mV), worst at the same spot. The chip's grid must give those
seven pads and join them to the block's straps; the specification
("Floorplan", power) and the integration notes ("Power") now say so.

The ECO's router, at 14 threads with jemalloc, left 3,544 markers after its
first pass in 31 min 41 s (peak 47.2 GB; R24's ECO: 6,488 after 41 min 45 s),
most of them M2 and M3 shorts (502 and 365), M2 end-of-line keep-outs (441)
and M2 and M1 metal spacing (345 and 249):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3544.
   [INFO DRT-0267] cpu time = 06:29:00, elapsed time = 00:31:41, memory = 2673.98 (MB), peak = 47180.17 (MB)

Its second pass left 673 (R24's: 857). In its third pass the router stopped
on DRT-1231, as R24's had, on a pin of a net that the repair had not
touched, and the stage took that net's wires off and started the router
again, as it is written to:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 673.
   [ERROR DRT-1231] Pin u_sched/g_channel\[6\].words\[4\]$_DFFE_PP_/SE does not have access point
   route_eco: router run 1 stopped on 1 pins without access point
   route_eco: net39091 loses its wires, for pin u_sched/g_channel\[6\].words\[4\]$_DFFE_PP_/SE

The session's end stopped the ECO in that second router run's first pass,
so the eco stage has no stamp and R26 has no final database; the route stage is stamped
(``3500d2784468``), and the next run resumes at the ECO.


Port clock step on the routed database (trial, left off)
--------------------------------------------------------

The rx port registers' window fails on the routed database (57.6 ps from
the rx mean at SS and 56.8 ps at FF, window 50 ps). A step that edits the
tree on the routed, extracted database ahead of the ECO's repair was
written and tried (``flow/scripts/route_eco_clock.tcl``, run with
``ECO_PORT_CLOCK=1``, aim 42 ps). It lists the registers past the aim and
the leaf that clocks them. None lies behind a delay chain of the tree
step; all sit below fourteen ordinary leaves of the rx tree, from 2.7 to
15.6 ps past the aim:

.. code-block:: text

   route_eco_clock: rx_clk registers under clkbuf_leaf_56_rx_clk are 15.6 ps past the aim with no delay chain; left as they are
   route_eco_clock: rx_clk registers under clkbuf_leaf_55_rx_clk are 15.5 ps past the aim with no delay chain; left as they are
   route_eco_clock: rx_clk registers under clkbuf_leaf_52_rx_clk are 15.2 ps past the aim with no delay chain; left as they are

Its second part raises the mean instead: every leaf early enough for one
more buffer gets a delay buffer in front of its input. Its first round
gave 41 of the 108 rx leaves a buffer, and the registers then read 17.4 ps
past the aim, not less:

.. code-block:: text

   route_eco_clock: rx_clk round 0: port registers 15.6 ps past the aim; gives 41 of 108 leaves a delay buffer
   [WARNING STA-1651] build/flow/results/asap7/iltx/base/route_eco_before.spef line 9418866, clkbuf_leaf_34_rx_clk not connected to net clknet_3_5_1_rx_clk.
   route_eco_clock: rx_clk round 0: delay a buffer slow 27.8 ps, fast 14.1 ps
   route_eco_clock: rx_clk round 1: port registers 17.4 ps past the aim; gives 17 of 108 leaves a delay buffer

Each tree net that hands a leaf's input to a new buffer no longer matches
its extracted parasitics (STA-1651) and is timed from the global router's
estimate, which overstates clock wires by a third on this design (above);
the late leaves on those nets then read later. The ECO would also take those
tree nets' wires off and route them again, so that their routed delay
could not be known before the router ends. The trial was stopped in its
second round and the step is left off (``ECO_PORT_CLOCK`` defaults to 0).
The first attempt at the rx window on a routed database was R26's spread
chains (above), and this is the second; the cause, the estimate of the clock
wires at the tree step, is for the next run to correct at its source.


Route ECO, second run: three router runs, three stops
-----------------------------------------------------

The eco stage ran again from the routed database (``make flow-stages
FLOW_THROUGH=finish FLOW_THREADS=14``, the flow of 446c535, port clock step
off), with ``ECO_REROUTE_PINS`` naming the pin that had stopped the first
run's router. Its repair repeated the first run's to the figure (23 slew
buffers; setup to +6.0 ps and hold to +10.0 ps in its own estimate; 162,395
cells locked, 498 nets to reroute, 231 of them new), and the named net lost
its wires before the router started.

The router then stopped on DRT-1231 in the third pass of each run, every
time on the pin of another net that the repair had not touched, and the
stage started it again in the same session with that net's wires off, as
it is written to. Each run in that session began worse than the one
before it:

.. list-table::
   :header-rows: 1

   * - Router run
     - Pass 0
     - Pass 1
     - Stopped in pass 2 on
   * - 1 (pass 0: 29 min 32 s, peak 47.8 GB)
     - 3,563
     - 679
     - ``u_framer/buffer_data[1227]$_DFFE_PP_/D``
   * - 2 (pass 0: 29 min 50 s)
     - 4,240
     - 1,353
     - ``g_lane[9].u_lane/skid_data[49]$_DFFE_PP_/D``
   * - 3
     - 4,908
     - 2,840 at 90% of the pass
     - stopped by hand

Each restart takes one more net's wires off, so the climb from 3,563 to
4,908 markers in the first pass does not come from the nets themselves:
the router leaves state behind it in the session when it stops. The run
was stopped as not converging, at 4 h 21 min into the session, so R26
still has no final database.

A probe read the routed database and the ECO's repaired one
(``5_2_route_eco_repaired.odb``) and listed, for each of the three pins
that stopped a router run, its cell and every cell within 3 um of it that
the ECO added, resized or moved. None had any: the three flip-flops and
their neighbours are as routed, and the two D pins sit on two-pin nets
from a neighbouring gate (``u_framer/_39570_``, ``g_lane[9].u_lane/_4898_``),
the SE pin on a 41-pin scan-enable net. So the stops do not follow from the
ECO's edits near them; they come from the router's third pass taking up
untouched nets whose routed wires do not meet an access point of the
session's own pin access.

DRT-1231 says that the pin has no access point at all, not that one lies
outside a region. The router's pin access runs in the ECO's session over a
database whose other wires are already drawn, and a pin that the first
route reached may then get none; passes 0 and 1 leave such a pin alone
while its net keeps its wires, and the third pass, which takes up more of
each region's nets, needs one. That reading is not yet tested.

Next, in that order: restart the router in a new session on the repaired
database, with every pin that has stopped a run named, in place of starting
it again in the stopped session (a bounded trial is below); and run the
router's pin access ahead of the first pass, list every pin on a routed net
that it gives no access point, and take those nets' wires off too, so that
no run meets one in its third pass.


Router trial in a new session
-----------------------------

A bounded trial ran the router in a new OpenROAD session on the ECO's
repaired database (``5_2_route_eco_repaired.odb``) at 14 threads with
jemalloc. Before the first pass, the nets of the three pins that had
stopped earlier runs lost their wires. Then ``detailed_route`` ran with the
stage's arguments and ``-droute_end_iter 3``, and the script wrote no
database. It was a script outside the repository, for this trial only.

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Wall time
   * - 0
     - 3,563
     - 31 min 8 s (peak 47.8 GB)
   * - 1
     - 675
     - 29 min 55 s
   * - 2
     - 597
     - 4 min 59 s
   * - 3
     - running when this was written
     -

The first pass gave the count of the first router run in the stopped
session again (3,563), where the restarts in that session had given 4,240
and 4,908. So a restart inside a stopped session carries the stop's state
into the next run. In this trial the third pass, where every earlier run
had stopped, ended without DRT-1231. The eco stage should therefore start
its router again in a new session, from the repaired database, with the
stopping pins named. That is the change to make before the next ECO run.


The trial's fourth pass did not end before that session stopped.


Route ECO, third run: the router in a new session
-------------------------------------------------

The eco stage now starts its router again in a new session when it stops
on DRT-1231 (f66c047). The session that stops lists the pins in
``route_eco_access_pins.txt`` and leaves a mark, and ``flow/flow.mk`` runs
``flow/scripts/route_eco.tcl`` again with ``ECO_FROM_REPAIRED=1``, which
reads ``5_2_route_eco_repaired.odb`` and goes straight to the router, up to
``ECO_ROUTE_RUNS`` (4) runs in all. The three pins that stopped the second
run are named in ``flow/route_eco_pins.txt``, which is part of the stage's
key, so their nets lose their wires ahead of the first run.

It ran with ``make flow-stages FLOW_THROUGH=finish FLOW_THREADS=14`` on
f66c047. The repair matched the first two runs to the figure: 23 slew
buffers, 73 resized cells and 21 buffers for setup (+6.0 ps in its own
estimate), 51 hold buffers (+10.0 ps), 162,395 cells locked, 498 nets to
reroute, 231 of them new, and the three named nets.

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Wall time
   * - 0
     - 3,563
     - 30 min 14 s
   * - 1
     - 675
     - 31 min 56 s
   * - 2
     - 597
     - 7 min 42 s
   * - 3
     - 1
     - 5 min 38 s
   * - 4 to 63
     - 1
     - under 20 s each

The router needed one run: no DRT-1231 in any pass. It took 1 h 20 min
(DRT-0267), the stage 7,147 s with both extractions, and the stage's peak
was 48.4 GB at 14 threads (``route_eco.log``), with swap. The one marker
left is the one that the route stage left (M2 metal spacing at
(155.615, 109.026) um, net ``u_buffer/bank_data[1735]`` against the
obstruction of ``u_buffer/g_bank[3].u_low``). A probe of the net's wires
on the routed database shows why the router cannot clear it: the macro's
pin ``rd_out[199]`` is reached on M4 and dropped to M3 on the track at
x = 155.601 um, 27 nm west of the macro's edge, and the net leaves that
track on M2 at y = 108.999 um. The M2 landing of that via ends 13 nm from
the macro's M2 obstruction, which covers the whole macro. Any exit on M2
from that track breaks the spacing, and the M4 tracks west of the pin
edge carry the neighbouring pins' stubs.

Routed and extracted after the ECO, in the stage's own report:

.. code-block:: text

   Timing routed, after the ECO, slow: setup WNS -42.4 ps, TNS -4.6 ns; hold WNS 10.5 ps, TNS 0.0 ns
   Timing routed, after the ECO, fast: setup WNS 257.7 ps, TNS 0.0 ns; hold WNS 5.1 ps, TNS 0.0 ns
   Timing routed, after the ECO: 290 setup and 0 hold endpoints violated

Hold is met at both corners, where it read -21.8 ps at FF before the ECO.
Setup is worse than before it (-31.9 ps, 145 endpoints): the repair read
+6.0 ps in its estimate, and extraction reads 48 ps less. Of the 296
failing endpoints at SS (a probe with ``find_timing_paths`` on the
extracted database), 147 are ``u_framer/s4_data_term`` and 140
``u_framer/carry_term`` bits, and the worst path runs from
``u_sched/row_burst_start`` through ``load_slew44814``, a BUFx24 that the
ECO's slew repair put on the framer's 65-load select net (63.6 fF), to
``u_framer/_51009_`` (OA211x2), whose arc carries 181.5 ps, most of it the
routed wire from that buffer. The repair sizes its new nets from the
global router's estimate, which reads the framer's data wires about 25 ps
short of extraction (``make rc-correlation``), and here it read the new
buffer's long load net shorter still. A second round of the repair, on
this routed and extracted database, would see the figure that extraction
gives; it has not run.

A second round of the repair was tried on the final database in a
scratch folder (``ECO_STOP_BEFORE_ROUTE=1``, ``ROUTE_ECO_INPUT`` the ECO's
``5_2_route.odb``, the ECO's own extraction as its SPEF, 4 threads). It
read the same -42.4 ps and stopped in its slew repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_framer/place31898/Y' and net 'u_framer/net31873' at grid (245385, 83505): found route to 28 pins, expected 29

So the incremental global route that the ECO starts from does not cover
every pin of a net that the first round changed, and the ECO cannot yet
run on its own result.


Final database
--------------

``make finish`` took 2,156 s. The final report repeats the ECO's figures:

.. code-block:: text

   Timing routed and extracted, slow: setup WNS -42.4 ps, TNS -4.6 ns; hold WNS 10.5 ps, TNS 0.0 ns
   Timing routed and extracted, fast: setup WNS 257.7 ps, TNS 0.0 ns; hold WNS 5.1 ps, TNS 0.0 ns
   Timing routed and extracted: 290 setup and 0 hold endpoints violated

OpenROAD's check of slew, capacitance and fanout lists no violator after
the ECO (``route_eco_drv_after.rpt`` is empty). The final report's own
static drop analysis, with the flow's default power (0.705 W) and its
default feed points, reads 32.6% on VDD and 37.5% on VSS, worst in the
framer's part of the south band. It is not the block's figure, which
takes the workload's power and the chip's feed points, and its cause was
not looked into.

The project's checks on the final database (``scripts/project_checks.sh``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - pass, 2,707 pins on their edges, lanes in order, pass-through straight
   * - vt_share
     - pass, 27,129 of 162,695 instances SLVT (16.7%, limit 32%)
   * - utilization
     - pass, 53.7% (cells 22,705 um², macros 25,600 um², core 90,018 um²)
   * - no_256x128
     - pass on ``1_2_yosys.v`` and ``6_final.v``
   * - clock_report
     - fail, see below
   * - shift_simulation
     - pass, every chain
   * - reset_xcheck
     - pass, no control output unknown after reset

``make clock-report CLOCK_STAGE=6_final`` with the final SPEF:

.. code-block:: text

   clock      corner registers      min     mean      max     skew   offset
   core_clk   slow       2286    340.2    363.6    398.8     58.6     34.8
   rx_clk     slow       1184    326.1    367.3    425.1     99.0     57.8
   rx_clk     fast       1184    219.6    260.3    317.2     97.6     56.9
   reg_clk    slow         79    105.8    109.3    113.9      8.1      4.5
   ok:   18 macros lead the registers by 50 +/- 20 ps at slow
   FAIL: rx_clk port registers at slow reach 57.8 ps from the mean, window 50.0 ps
   FAIL: rx_clk port registers at fast reach 56.9 ps from the mean, window 50.0 ps

The rx window is where the routed database before the ECO left it
(57.6 ps), as the ECO edits no clock net. The macro leads run from 31.4 ps
(``g_bank[6].u_low``) to 64.5 ps at SS.

``make ir-drop IR_STAGE=6_final`` (workload power 0.252 W, 160 VDD and 140
VSS feed points on the M9 straps) reads 1.88% on VDD (11.8 mV) and 2.17%
on VSS (13.6 mV), both an estimate, since the macros' power rests on the
typical-only SRAM model.

``make handoff`` built every view from the final database, and ``make
handoff-check`` read them back and passed after ``make pin-order`` wrote
R26's pin order into ``doc/pin_order.csv`` (the committed table was R17's,
on the old outline). The Liberty model against flat extracted timing at SS
is in ``build/handoff/check/compare.rst``.


Sign-off run
------------

``make signoff FLOW_THREADS=14 SIGNOFF_ARGS="-j 8 --record" RUN=R26`` ran
at 9d1450e from 08:00. Every flow stage was kept. The run was stopped
before its verdict, when the working session ended, so
``runs/signoff.csv`` still holds R17's figures. The checks that ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - lock, size, design, structure
     - pass (136,975 of the 300,000 cells planned)
     - 0 to 145
   * - bench, coverage, equiv
     - pass
     - 209 to 383
   * - placement, crossings, gatesim, grid
     - pass
     - 1,022 to 1,378
   * - mutants
     - pass, survivors 100 and 103 as before
     - 1,636
   * - drc
     - every judged rule passes on 195 of the die's 975 windows; fails only on the pending row iltx:drc, now removed
     - 3,063
   * - rtl
     - every point passes (860 of 69,946 on random cycles); fails only on the pending row iltx:rtl, now removed
     - 3,654
   * - power
     - pass
     - 3,769
   * - lvs
     - every item passes; fails only on the pending row iltx:lvs, now removed
     - 5,134
   * - macros
     - pass
     - 5,143
   * - ir
     - every item passes, VDD 1.61% and VSS 1.69% at the 160 and 140 feed points (estimate, typical-only SRAM power); fails only on the pending row iltx:ir, now removed
     - 7,032

   * - electrical
     - every item passes; fails only on the pending row iltx:electrical, now removed
     - 7,823
   * - parasitics, corners
     - pass
     - 7,827 to 7,836
   * - slack
     - open: setup -42.4 ps at SS in function mode (290 of 45,126 endpoints, -4.62 ns), ``u_sched/row_burst_start`` to ``u_framer/s4_data_term[190]``; the other 41 items pass, hold included
     - 7,835
   * - exceptions, constrained, sdc
     - pass
     - 13,364 to 13,371
   * - clocks
     - fail: rx_clk port skew 57.8 ps at SS, 56.5 ps at TT, 56.9 ps at FF (at most 50 ps), 145 of 1,184 port registers over
     - 13,367

Not ended when the run was stopped, after about 4 h 10 min: routing, goals
and record. The timing checks ran one corner at a time on one thread
each, and the routing check worked through its tiles one after another.


Clock estimate against extraction
---------------------------------

The rx window has been blamed on the tree step's clock wire estimate. A
probe on the final database compared the estimate that the tree step uses
(``set_wire_rc -clock -layer M5``, placement parasitics) with the final
SPEF at every rx leaf buffer, at SS:

.. list-table::
   :header-rows: 1

   * - rx leaves
     - At the leaf's input, extracted minus estimate
     - Across the leaf's own net
   * - earliest (``clkbuf_leaf_7``, ``9``, ``14`` to ``20``)
     - -25 ps
     - within 1 ps
   * - the 14 late leaves (``clkbuf_leaf_25`` to ``59``)
     - -13 to -15 ps
     - within 1 ps

On the clock report's own figures the same estimate puts the rx port
registers 46.6 ps from their mean at SS, inside the window, where
extraction gives 57.8 ps. Scaling the estimate's capacitance to 0.75
moves every leaf about alike (39.1 ps), so no single scale for the clock
wires reproduces the extracted spread. The difference lies upstream of
the leaves, on the branches that feed the late leaves, which extraction
speeds up by about 11 ps less than the branches of the early ones. The
next step is to find those branch nets and what extraction sees on them
(layer, length, coupling), before the tree step is changed.

