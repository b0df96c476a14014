R24: late rx port leaves fed anew, and the router on jemalloc
=============================================================

R24 keeps R23's synthesis, floorplan and placement (stage keys
``3c87b63f4da4``, ``74f7cf118cb9``, ``62fff0a795f6``) and starts at the
tree, whose port clock step now feeds port registers that lie late of their
clock's 5% window from earlier in the tree (70ec699, with the parasitics
estimated again after the database edits, 093d3e4). It ran with
``make flow-stages FLOW_THROUGH=grt FLOW_THREADS=8`` and then
``make flow-stages FLOW_THROUGH=finish FLOW_THREADS=14``, the router with
jemalloc (f8db856).

The first try of the tree stage stopped after 1,319 s:

.. code-block:: text

   Port clocks: clkbuf_leaf_2_rx_clk (7 registers, 76.2 ps late) fed from rx_clk (37.2 ps, 42.7 um away); 0 buffers of its old branch removed
   [ERROR EST-0104] inconsistent parasitics state

The leaf buffer's input had been moved to another net in the database, and
``insert_buffer`` refuses to work while the parasitic estimate holds nets
changed behind it. The step now estimates again between the edit and the
first buffer.

Clock trees
-----------

.. code-block:: text

   Port clocks after: rx_clk 1184 registers at slow: 34.3 ps early, 76.4 ps late of the mean 388.2
   Port clocks: clkbuf_leaf_1_rx_clk (13 registers, 74.7 ps late) fed from rx_clk (38.6 ps, 39.5 um away); 3 buffers of its old branch removed
   Port clocks: clkbuf_leaf_2_rx_clk takes 21 delay buffers, 15.3 ps from the mean
   Port clocks: clkbuf_leaf_1_rx_clk takes 20 delay buffers, -0.9 ps from the mean
   Port clocks after the late leaves: rx_clk 1184 registers at slow: 32.9 ps early, 47.7 ps late of the mean 390.4
   Port clocks after the late leaves: rx_clk 1184 registers at fast: 37.8 ps early, 48.3 ps late of the mean 269.3

Both late leaves are the rx calendar's at the west edge. No tree net within
100 um of them that feeds buffers alone arrives early enough except the
rx clock's port net, so each leaf now hangs on a chain of 20 or 21 SLVT
BUFx2 from the port. ``make clock-report CLOCK_STAGE=4_cts`` passes on the
tree database:

.. code-block:: text

   clock      corner registers      min     mean      max     skew   offset
   core_clk   slow       2286    377.4    399.1    434.2     56.9     28.8
   core_clk   fast       2286    250.4    266.8    291.3     40.9     20.9
   rx_clk     slow       1184    357.7    390.7    438.3     80.6     47.5
   rx_clk     fast       1184    233.4    269.4    317.7     84.2     48.1
   ok:   18 macros lead the registers by 50 +/- 20 ps at slow
   ok:   registers on port paths lie within 5% of their clock's period of its mean

The rx window holds with 2.5 ps to spare at SS and 1.9 ps at FF, so
routing can still break it. Insertion delay at SS: core_clk 406.2 ps mean
(350.5 to 437.4), rx_clk 390.8 ps (357.7 to 438.3).

Flow's estimate at SS
---------------------

.. list-table::
   :header-rows: 1

   * - Step
     - R23
     - R24
   * - Hold after the tree, before repair
     - -84.1 ps
     - -64.7 ps
   * - Hold buffers at the tree step
     - 4,681
     - 4,530
   * - After the tree's repair, setup and hold at SS
     - -0.6 ps, +18.2 ps
     - -0.6 ps, -5.4 ps (5 endpoints, after legalization)
   * - Global route
     - no overflow, 1,946,162 um
     - no overflow, 1,943,139 um
   * - Setup at the start of global route's repair
     - -82.4 ps (575 endpoints)
     - -108.1 ps (845 endpoints)
   * - Global route's repair
     - 1,111 s, 342 hold buffers
     - 1,382 s, 447 hold buffers
   * - End of global route, setup
     - -0.1 ps
     - -7.0 ps (11 endpoints, worst ``u_sched/g_channel[7].u_gate.u_icg/ENA``)
   * - End of global route, hold at SS and FF
     - +14.6 ps, +9.6 ps
     - +10.2 ps, +10.0 ps

Global route's use of the layers is within 0.3 points of R23's on every
layer (M2 46.12%, M3 36.00%, M4 32.74%, M5 15.03%, M6 27.44%, M7 2.19%).

Router memory
-------------

R23's router, at 12 threads with glibc's allocator, kept 42 GB resident
after its first pass and peaked at 47.7 GB with 10 to 15 GB in swap. A
trial of the first pass on R23's global route at 7 threads with jemalloc
(``detailed_route -droute_end_iter 0``) gave the same 51,625 violations in
1 h 29 min (glibc at 12 threads: 1 h 6 min), kept 3.4 GB after the pass and
peaked at 43.5 GB (glibc: 45.1 GB in that pass).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 51625.
   [INFO DRT-0267] cpu time = 09:39:56, elapsed time = 01:28:57, memory = 3421.80 (MB), peak = 43548.07 (MB)

The peak hardly follows the thread count, because the router keeps every
worker of a batch, a quarter of the die, until the batch ends: in the trial
the resident size rose to 28 to 44 GB within each batch and fell to 5 to
12 GB between them. jemalloc returns that memory between batches and
passes, where glibc's arenas kept it.

First-pass markers
------------------

``make route-markers`` on the trial's report (35,480 markers are listed
in it; the router counts 51,625) puts half of them in the south band:

.. code-block:: text

   band                  M1      M2      M3      M4      M5      M6      M7      V2      V3      V4      V5      V6     all
   south                 69   11710    3774    1348     136     536      80      61     175      91      49      44   18073
   macro                 42    2762    1117    2554    1175    1014      43       9     112     618     187      39    9672
   north                112    5266    1334     500      66     181      26      40     127      57       7      19    7735
   route_markers: 4402 markers name a supply net
     x   140 to   160, y   160 to   180 um: 1581
     x   140 to   160, y   100 to   120 um: 973
     x   140 to   160, y   120 to   140 um: 865

The five densest tiles (5,043 markers) lie in the 24.7 um channel between
bank pairs 2 and 3 (x 130.9 to 155.6 um), the middle of the macro band.

Detailed route
--------------

The route ran at the flow's defaults (no pass bound, antenna repair on) at
14 threads with jemalloc, from 22:56, and ended clean after eight passes:

.. code-block:: text

   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 32:35:20, elapsed time = 02:47:31, memory = 4278.38 (MB), peak = 47628.54 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Total wire length = 1649777 um.
   Total number of vias = 1781779.

The route stage took 10,610 s in all, pin access 6 min.

.. list-table::
   :header-rows: 1

   * - Pass
     - R23 (12 threads, glibc)
     - R24 (14 threads, jemalloc)
   * - 1
     - 51,625 in 66 min
     - 52,341 in 52 min
   * - 2
     - 5,903 in 82 min, with swap
     - 5,713 in 50 min
   * - 3
     - 3,837 in 41 min, with swap
     - 3,852 in 30 min
   * - 4
     - killed
     - 136 in 16 min
   * - 5
     - \-
     - 14 in 5 min
   * - 6 and 7 (guide tiles)
     - \-
     - 13 and 13, 3 min each on one thread
   * - 8 (stubborn tiles)
     - \-
     - 0 in 8.5 min

No antenna was left, so no repair round ran. The router's peak was
47.6 GB, in the last batch of the first pass, with 1.7 GB in swap at the
most; between passes it held 3 to 4 GB. Glibc's run had held 42 GB between
passes and swapped 10 to 15 GB.

The 13 markers of passes 5 to 7 were all in one spot in the channel between
bank pairs 0 and 1 (x 38.8 to 42.8 um, y 122.6 to 126.1 um), and every one
named a ``port_clock_late`` net:

.. code-block:: text

   violation type: Short
   	srcs: net:port_clock_late_939449 net:port_clock_late_1239452
   	bbox = (39.5860, 125.6940) - (39.6230, 125.7120) on Layer M2
   violation type: Metal Spacing
   	srcs: net:port_clock_late_1139451 net:port_clock_late_1239452
   	bbox = (39.7810, 125.7360) - (40.0610, 125.7600) on Layer M4

The port clock step inserts each delay buffer at its leaf buffer's input,
so the 39 delay buffers of the two late rx leaves and the two BUFx12 leaves
sit within 4 x 3.5 um after legalization. The stubborn-tiles pass cleared
them, but they cost three passes. A change that spreads each chain along
the way from its feed to its leaf was written beside R24 and did not land
with it; it was written again for R26 (``runs/r26_spread_chains.rst``).

Routed and extracted
--------------------

The route ECO stage (``flow/scripts/route_eco.tcl``) reads the routed
database, extracts it with the kit's rules and annotates both corners
before it repairs anything:

.. code-block:: text

   Timing routed, before the ECO, slow: setup WNS -51.3 ps, TNS -5.3 ns; hold WNS -8.4 ps, TNS -0.0 ns
   Timing routed, before the ECO, fast: setup WNS 243.0 ps, TNS 0.0 ns; hold WNS -25.0 ps, TNS -0.2 ns
   Timing routed, before the ECO: 343 setup and 41 hold endpoints violated

Against the flow's estimate at global route (setup -7.0 ps, hold +10.2 ps
at SS and +10.0 ps at FF), extraction costs 44 ps of setup at SS and 35 ps
of hold at FF. R17, routed in two bounded passes, read -65.0 ps and
-24.9 ps in its sign-off run.

The ECO's repair against those figures, with the changed nets' parasitics
estimated, then reads setup and hold met with its margins:

.. code-block:: text

   [INFO RSZ-0038] Inserted 37 buffers in 30 nets.
   [INFO RSZ-0094] Found 508 endpoints with setup violations.
       final |       1 |     137 |       36 |      5 |    36 |    +0.0% |    5.003 |        0.0 |        0.0 |      0 | u_framer/carry_term\[162\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 214 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   Took 208 seconds: repair_timing -setup -hold -setup_margin 5 -hold_margin 10 -repair_tns 100 -verbose
   route_eco: 1280 nets to reroute, 324 of them new

That first ECO run was stopped by the end of its session in the router's
first pass. Two faults of the stage were found before it ran again:

* Extraction rewrites the wires it measures. ``extract_parasitics``
  re-encodes each net's wires (OpenROAD's ``orderWires``), and the
  re-encoding does not keep the router's geometry, so the ECO's router
  worked on wires that extraction had rewritten, and the stage wrote its
  database after a second extraction. The routed database is now
  extracted by ``flow/scripts/route_eco_extract.tcl`` in a session of its
  own, which writes only the SPEF (1 min 48 s, 1.2 GB), and the ECO session
  writes ``5_2_route.odb`` before it extracts again for its report
  (7d9c5b7). The repair read the same figures as above from that SPEF.
* The router stopped with DRT-1231 ("Pin ... does not have access point")
  on pins of nets that the repair had not touched: 25 minutes into its
  first pass on the scan-enable pin of
  ``g_lane[0].u_lane/scrambled_ones[2][2]`` (net38601), and, in the second
  run, 7 minutes into its third pass on the D pin of
  ``u_sched/g_channel[9].ends[14]`` (``u_sched/_03176_``). Neither flip-flop
  had moved, and its preferred access point was the same before and after
  the repair (an OpenROAD probe of both databases and of ``pin_access``);
  at the first pin the net's via sits on that access point. The stage now
  keeps the router's log, takes the wires off the named pins' nets and
  routes again, up to ``ECO_ROUTE_RUNS`` times (f0a9606).
  ``ECO_REROUTE_PINS`` names known pins ahead of the first run.

The second ECO run, with the first pin named ahead, left these markers:

.. list-table::
   :header-rows: 1

   * - Router run, pass
     - Violations after it
     - Wall time
   * - 1, pass 0
     - 6,488 (2,500 shorts, 1,859 end-of-line keep-outs, 283 cut
       spacing on V3 to V6)
     - 41 min 45 s
   * - 1, pass 1
     - 857
     - 39 min 47 s
   * - 1, pass 2
     - stopped after 7 min by DRT-1231
     -
   * - 2, passes 0 to 4
     - 7,223, 1,591, 1,431, 748, 735
     - about 2 h
   * - 2, passes 5 to 64
     - 735 in every pass (232 M1 and 268 M2 metal spacing, 65 M2 shorts,
       63 M2 end-of-line keep-outs and fewer on M3 to M6)
     - about 2 min each

The second run's stage took 3 h 50 min at 14 threads, peak 48.8 GB. The
router stalled at 735 markers from its fifth pass on and ran to its bound
of 64 passes, so the ECO's database is not clean. Its extracted timing,
read by the stage and again by the final report (finish stage, 1,556 s):

.. code-block:: text

   Timing routed and extracted, slow: setup WNS -25.0 ps, TNS -0.5 ns; hold WNS 1.9 ps, TNS 0.0 ns
   Timing routed and extracted, fast: setup WNS 279.3 ps, TNS 0.0 ns; hold WNS -5.2 ps, TNS -0.0 ns
   Timing routed and extracted: 82 setup and 1 hold endpoints violated

The repair's own estimate had read +5.0 ps; the rerouted nets cost 30 ps
of setup at SS against it. The 232 M1 spacing markers are on the cells'
own pins, where no route runs, and have not yet been placed.


The routed database without the ECO
------------------------------------

So that the deck checks and the drop could be judged on a clean route
while the ECO's router ran, R24's routed database
(``5_2_route_routed.odb``) was taken through the final stage as it was, in a
second checkout of the same commit with its own build folder: fill, the
final report and the GDS, at 4 threads (``do-5_3_fillcell`` to ``do-gds``
of the flow). It is not a hand-off candidate, since its timing is the
routed timing before any repair. Its final report reads the same timing
as the ECO stage's extraction:

.. code-block:: text

   Timing routed and extracted, slow: setup WNS -51.3 ps, TNS -5.3 ns; hold WNS -8.4 ps, TNS -0.0 ns
   Timing routed and extracted, fast: setup WNS 243.0 ps, TNS 0.0 ns; hold WNS -25.0 ps, TNS -0.2 ns

The stock drop analysis of the final report reads 33.15% of VDD (worst
0.209 V) with its own feed points and 0.703 W of default activity; it is
not the specification's case and is not used. ``make ir-drop
IR_STAGE=6_final`` (the feed points of the specification, the macros'
power at full read rate, every net at activity 0.5, 0.252 W, placement
parasitics) on the same database reads:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Place
   * - VDD
     - 11.8 mV, 1.88%
     -
   * - VSS
     - 20.8 mV, 3.29% (limit 3%)
     - (96.9, 238.1) um, the north edge's top row by row-store macro 0,
       among the segment input registers (``u_seg_in/in_data``), their
       input buffers and hold buffers

R20's grid read 2.20% of VSS in the same estimate at placement; the final
database adds the tree, the hold buffers of the north band's input ports
and the fill. The worst spot is where R17's sign-off run put it
(97.4, 238.1 um, 3.37%).

``make clock-report CLOCK_STAGE=6_final`` on that database, with its
extracted parasitics (``6_final.spef``), fails three items where the tree
step passed them all:

.. code-block:: text

   clock      corner    sinks      min     mean      max
   core_clk   slow      19184    311.4    376.9    418.4
   rx_clk     slow       1188    321.7    363.6    428.6
   rx_clk     fast       1188    223.2    257.1    319.7

   FAIL: u_buffer/g_bank\[6\].u_low/u_macro leads by 28.718454651086915 ps at slow, wanted 50.0 +/- 20.0

   clock      corner registers      min     mean      max     skew   offset
   core_clk   slow       2286    342.4    364.7    403.3     61.0     34.5
   rx_clk     slow       1184    321.7    363.6    428.6    106.9     65.0
   rx_clk     fast       1184    223.2    257.0    319.7     96.5     62.6
   FAIL: rx_clk port registers at slow reach 65.0 ps from the mean, window 50.0 ps
   FAIL: rx_clk port registers at fast reach 62.6 ps from the mean, window 50.0 ps

The other 17 macros lead by 38.0 to 65.5 ps at SS. The rx clock's latest
port registers arrive 65.0 ps after its mean, where the tree step put every
one within 47.5 ps: they are behind the delay chains of the two late leaves,
whose buffers stand within 4 x 3.5 um and whose nets the router took three
passes to clear, so their routed delay exceeds the placement estimate that
the port clock step balanced against. The ECO's repair does not size or
buffer clock nets, so its routed database should read about the same; that
has not been measured.

Deck checks on that database (``signoff run --only drc,lvs -j 6``, under
nice beside the ECO's router, 4,600 s, peak 12.2 GB): drc ran 258 rules on
the GDS and found no marker in any judged rule (79,519 markers in the rules
that stock blocks break too), and lvs found 0 shorts, 0 of 166,211 nets
open, every one of the 2,709 ports labelled on its pin and every n-well
tapped. Both checks end failed only on their pending rows, which say that
they fail; the rows stay until the final database of the sign-off run
passes, since this database is not the ECO's.
