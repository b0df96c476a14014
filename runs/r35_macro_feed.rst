R35: the RTL at 64c1ae9 with feed buffers for the macro clock taps
==================================================================

R35 lays out the RTL at 64c1ae9, whose RTL is that of 2beb550, from
synthesis, with ``make flow-stages``. Its synthesis, floorplan and placement
stage keys equal R34's (cbdad3692205, 8ea61b0dfe10, e9b089edf7da), and so do
placement's figures: setup at SS repaired from -56.9 ps (TNS -3.3 ns) to
+0.2 ps. R35 ran them at 12 threads, R34 at two. The tree step, at 43eef03,
drives each macro clock tap from a feed buffer (below). The stage record is
``runs/stages/r35.csv`` (``make stage-record RUN=R35``).

The macro clock taps
--------------------

The tree step of 2beb550 was run from this placement at seven threads and
stopped by hand in its port clock step once the run with the change below
had passed its macro taps. Its log read:

.. code-block:: text

   Clock balance after: core_clk 19158 registers at slow: min 444.5 mean 457.6 max 479.0 ps
   Macro taps: u_buffer/g_bank[0].u_high/u_macro fed from clknet_4_5_0_core_clk_regs (380.4 ps, 21.4 um away); lead -48.4 ps at slow lead -6.8 ps at fast
   Macro taps: u_buffer/g_bank[0].u_low/u_macro fed from clock_balance_8743196 (335.3 ps, 80.0 um away); lead -3.9 ps at slow lead 14.4 ps at fast
   Macro taps: u_row_store/g_macro[0].u_sram/u_macro fed from clock_balance_8743196 (335.3 ps, 74.7 um away); lead -4.3 ps at slow lead 13.6 ps at fast
   Macro taps: u_row_store/g_macro[1].u_sram/u_macro fed from clock_balance_8743196 (335.3 ps, 77.4 um away); lead -4.1 ps at slow lead 13.8 ps at fast
   Port clocks before: core_clk 2274 registers at slow: 26.1 ps early, 97.4 ps late of the mean 471.3

The balance had left every core_clk register between 444.5 and 479.0 ps.
The macro taps then hung on tree nets 21 to 97 um away, three of them on
one BUFx2 delay net of the balance, and the wires to the taps slowed every
register below those nets: the registers' mean moved 13.7 ps later, port
registers reached 97.4 ps late of it, and four macros lagged or barely led
the mean, where the window is 50 +/- 20 ps. The same figure, 97.4 ps, had
stopped R34's tree step. Feeding the late leaves anew cannot mend that: a
trial that chose all 59 late leaves' feeds before any edit fed them all from
one net and left them 34.7 to 59.3 ps late of the mean in the lines read
(log not kept).

From 43eef03 each tap beside a macro's clock pin is driven by a feed
buffer (BUFx12, as the tap) that stands at the feed net's pin nearest the
tap, so the tree net carries one buffer pin and no wire to the macro. On
the same placement:

.. code-block:: text

   Macro taps: core_clk registers' mean arrival 457.6 ps at slow
   Port clocks before: core_clk 2274 registers at slow: 13.5 ps early, 16.6 ps late of the mean 458.7
   Port clocks before: rx_clk 1184 registers at slow: 39.2 ps early, 127.0 ps late of the mean 358.9
   Port clocks: clkbuf_leaf_109_rx_clk (5 registers, 127.6 ps late) fed from rx_clk (40.3 ps, 34.4 um away); 2 buffers of its old branch removed
   Port clocks after the late leaves: rx_clk 1184 registers at slow: 29.6 ps early, 23.0 ps late of the mean 364.6
   Port clocks after the late leaves: rx_clk 1184 registers at fast: 36.7 ps early, 23.7 ps late of the mean 250.8

All 18 macros lead the core_clk registers' mean by 41.3 to 57.6 ps at SS,
and no core_clk leaf needs feeding again. The rx_clk tree, which has no
macro, left four leaves 59.0 to 127.6 ps late; the port clock step fed them
from the rx_clk port net and earlier nets with 17 or 18 delay buffers each
(71 in all). ``make clock-report CLOCK_STAGE=4_cts`` (estimate, placement
parasitics) passed: macros 41.6 to 58.4 ps ahead at SS, port registers of
core_clk within 17.2 ps of their mean at SS, rx_clk's within 29.6 ps at SS
and 36.8 ps at FF (window 50 ps), reg_clk's within 3.7 ps.

Layout
------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at SS and FF
     - Notes
   * - placement, before and after repair
     - -56.9 ps (TNS -3.3 ns), +0.2 ps
     - \-
     - stage keys of R34
   * - tree, before its repair
     - -131.5 ps, 3,588 endpoints, TNS -109.1 ns
     - -74.6 ps, -58.5 ps
     - 944 hold endpoints
   * - tree, after its repair
     - -3.1 ps, 8 endpoints, TNS 0.0 ns
     - +10.4 ps, +6.5 ps
     - 4,088 hold buffers; step 1,644 s at 8 threads
   * - global route, before its repair
     - -62.0 ps, 766 endpoints, TNS -7.8 ns
     - \-
     - worst at ``u_sched/g_channel[27].u_gate.u_icg/ENA``
   * - global route, after its repair
     - -0.0 ps, 1 endpoint
     - +10.6 ps, +9.4 ps
     - no overflow, 2,029,471 um; 498 hold buffers; step 1,712 s at 12 threads

Figures of the tree and global route are the flow's estimates (flow logs
of R35).

Detailed route
--------------

The detailed route ran at 13 threads with nothing beside it and ended
clean: 52,752, 6,990, 5,081, 166, 21, 6, 6 and 0 violations after its
eight passes, no antenna violation, in 5,860 s (1 h 37 min), with a peak of
46.7 GB (flow log of R35's detailed route; R29: 54,174, 7,049, 4,699, 116,
4 and 0 in 5,941 s at 11 threads).

Extracted in the route ECO's own session (``route_eco_before.spef``), the
routed database reads, before the ECO:

.. code-block:: text

   Timing routed, before the ECO, slow: setup WNS -46.8 ps, TNS -3.1 ns; hold WNS -8.7 ps, TNS -0.1 ns
   Timing routed, before the ECO, fast: setup WNS 247.6 ps, TNS 0.0 ns; hold WNS -10.4 ps, TNS -0.1 ns
   Timing routed, before the ECO: 292 setup and 36 hold endpoints violated

The feed buffers of the macro taps and their output nets share their names
(``macro_clock_feed_N``), and a SPEF writes a net's inner nodes as
``NET:N``: the ECO's first start read ``macro_clock_feed_0:24`` as pin 24
of the instance and warned over 1,000 times (STA-1652). It was stopped
after 15 min in its repair. From 3e76472 both ECO sessions rename such nets
with the suffix ``_net`` before extraction or annotation (18 nets,
``flow/scripts/net_names.tcl``); the second start read the same figures as
above with no warning. The tree step keeps its names, so the stages
through detailed route stand as built; the next change to the tree step
should name the feed nets apart there.

Route ECO
---------

The second start of the route ECO (``make flow-stages FLOW_THROUGH=eco
FLOW_THREADS=14``, key 69f489bbecb9) repaired slew first and then setup and
hold in 179 s; its repair ended at +5.0 ps of setup at SS (the margin) and
+10.0 ps of hold in its own estimate, where the first start, with the feed
nets part annotated, had stood at -19.0 ps after 15 min. It changed 698
nets, 340 of them new, and rerouted them: 3,245, 773, 730, 2 and 0
violations after five passes, no DRT-1231, one router run. Extracted
again after the ECO:

.. code-block:: text

   Timing routed, after the ECO, slow: setup WNS -37.0 ps, TNS -0.8 ns; hold WNS 11.1 ps, TNS 0.0 ns
   Timing routed, after the ECO, fast: setup WNS 254.9 ps, TNS 0.0 ns; hold WNS 5.7 ps, TNS 0.0 ns
   Timing routed, after the ECO: 66 setup and 0 hold endpoints violated

OpenROAD's slew, capacitance and fanout check lists no violator after the
ECO (``route_eco_drv_after.rpt`` is empty). The stage took 4,620 s with a
peak of 47.2 GB (``runs/stages/r35.csv``; the stopped first start is not
in it). The repair read its result 42 ps better than the extraction
after rerouting; the failing paths were not read yet.

Open
----

R35's final stage (fill, final report, GDS), ``make signoff``, the
project's checks on its final netlist, the clock report with the final
extraction, the hand-off views, the pin order and the routed picture have
not run. ``make flow-status`` keeps every stage through the ECO, so the
next run starts at the final stage. Setup at SS misses by 37.0 ps on 66
endpoints after the ECO.
