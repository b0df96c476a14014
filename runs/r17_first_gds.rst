R17: first GDS and first whole sign-off run
=============================================

``make signoff FLOW_THREADS=14 DRT_ITERATIONS=1 DRT_ANTENNA_REPAIR=0`` in the
clean checkout of R15. Synthesis, floorplan, placement, the clock trees and
global route are those of R15 (a2a86c0): their results were kept and made
newer than their inputs, since none of the files that those stages read had
changed. Detailed routing, fill, the final report, the GDS, the sign-off run
and the project's checks ran from 9bc1149 and 9b8d2d3, which change only the
router's bounds for this run and the filler list.

Detailed routing is bounded here to its first two passes and leaves out the
antenna rounds after it: a pass takes about an hour at this size, and the
flow's default (64 passes, until clean) does not fit with the rest of the
run in a working session. The bound is a command-line setting of this run
(``DRT_ITERATIONS``, ``DRT_ANTENNA_REPAIR`` in ``flow/flow.mk``), not a
default. The routed database is therefore not clean, and the sign-off verdict
below judges a dirty layout, as a first whole pass should.

The first try stopped at fill with DPL-0050: the placer fills beside each
cell with a filler of the cell's own Vt and had only the LVT ones. 9b8d2d3
adds the SLVT fillers; the second try used the same routed database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to global route
     - 4 h 20 min (R15, 10 threads)
     - see R15
   * - Detailed route, two passes
     - 2 h 8 min, 14 threads, peak 47.8 GB
     - 57,566 violations after the first pass, 8,197 after the second;
       1,630,841 um of wire, 1,857,632 vias; no antenna violation found by
       the router's check
   * - Fill
     - 1 min
     - 54% utilization by the flow's count (48,530 um² of cells)
   * - Final report and extraction
     - 22 min, 8.1 GB
     - 170,395 nets extracted
   * - GDS
     - 1 min
     - 333 MB

Violations after the second pass::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    123      0     59      0     14      0      4      0
   EOL                  0    690      0     78      0     87      0      4      0      6      0      0
   Metal Spacing       54    136      0    911      0    116      0      7      0    319      0      1
   Recheck             28    640      0    443      0     50      0      1      0      0      0      0
   Short                0    408      4    164      0    116      0      4      1     32      0      1
   eolKeepOut           0   2964      0    306      0    377      0     27      0     22      0      0

Timing after extraction, in the flow's reading (``final_timing.tcl``)::

   Timing routed and extracted, slow: setup WNS -65.0 ps, TNS -8.9 ns; hold WNS -14.7 ps, TNS -0.0 ns
   Timing routed and extracted, fast: setup WNS 259.1 ps, TNS 0.0 ns; hold WNS -26.3 ps, TNS -0.1 ns
   Timing routed and extracted: 366 setup and 15 hold endpoints violated

Setup lost 66 ps from global route (+1.2 ps) to the extracted layout. The
flow's own drop analysis in the final report, which feeds every M9 strap
and uses the flow's default activity (0.68 W), read 30.6% on VDD and 31.1%
on VSS at its worst point, with an average of 1.1%; the worst point is not
located by that report.

Sign-off run
------------

``signoff run signoff/iltx.toml --out build/signoff/full``, started by
``make signoff`` after the GDS, and a second run with ``--record`` beside
it. Neither had ended when this record was written: routing, clocks, sdc,
constrained, exceptions, levels, faults and record had not reported. The ir result comes from
the record run, the rest from the first; where both had reported, they
agreed. The checks that had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - lock, size, design, bench, coverage, mutants
     - pass
     - bench 17 of 17; coverage with 3 of 532 points left out with their
       reason; mutants with survivors 100 and 103, judged equivalent
   * - equiv, gatesim, crossings
     - pass
     - gate-level simulation 24 of 24 items on the final netlist; crossings
       7 of 7 on the final database
   * - structure, placement, macros, grid, antenna, power, parasitics,
       corners
     - pass
     - the kit has no antenna rules; power takes the macros' power from
       Liberty and the configuration only
   * - rtl
     - fail
     - 2,702 of 20,015 registers and 50 macro inputs not shown equal; 171
       RTL and 320 netlist registers have no partner, because the netlist
       names ``u_sched.count_q`` [0..3][0..39] where the RTL has
       [0..31][0..4], and 259 ``u_framer`` registers lost their names
   * - drc
     - fail
     - on 195 of 975 windows, 13 rules: M4.S.2 84, M4.S.1 72, M4.AUX.3 64,
       M6.AUX.3 22, M6.S.1 22, V4.S.1-2-3 16 and seven more with 8 or fewer
   * - lvs
     - fail
     - 405 shorts, one of them VDD to VSS
   * - slack
     - fail
     - setup -65.0 ps at SS, 366 endpoints, 8.9 ns in all; hold -12.8,
       -17.1 and -24.9 ps at SS, TT and FF on ``rxp_in_data[569]`` to
       ``u_rx_pass/stage_a[569]``
   * - electrical
     - fail
     - 141, 74 and 91 pins over the 0.32 ns transition limit at SS, TT and
       FF; worst 0.401 ns
   * - ir
     - fail (record run)
     - VDD 2.09%, VSS 3.37% (limit 3%) with the workload power of 0.254 W;
       the worst VSS point, 23.6 mV, is at the clock tap of row-store
       macro 0 on the north edge (97.4, 238.1 um)

The sign-off run's setup figure equals the flow's own reading after
extraction (-65.0 ps); its hold figures are 1.4 to 1.9 ps better. The worst setup path runs from
``u_framer/buffer_empty`` through a fanout buffer of 59 loads and an OR3x2
of 245 ps. Both, and the 8,197 router violations, belong to a layout routed
in two passes; the next run routes until clean before they are judged.

Project checks
--------------

``scripts/project_checks.sh`` on the final database and netlist, run beside
the sign-off run:

.. list-table::
   :header-rows: 1

   * - Key
     - Result
     - Figures
   * - floorplan
     - pass
     - core 380.16 x 237.60 um; 24 chains, 20,363 scan flip-flops
   * - vt_share
     - pass
     - 22,947 of 166,680 instances SLVT, 13.8% (limit 32%)
   * - utilization
     - pass
     - 53.7% (cells 22,930 um², macros 25,600 um², core 90,326 um²)
   * - no_256x128
     - pass
     - none in the synthesized or the final netlist
   * - clock_report
     - fail
     - leads of ``g_bank[1].u_high`` 76.7 ps, ``g_bank[6].u_low`` 25.0 ps,
       ``g_bank[7].u_low`` 24.0 ps, against 50 +/- 20 ps at SS; the
       row-store macros 36.6 and 36.8 ps
   * - shift_simulation
     - pass
     - every chain of the final netlist
   * - reset_xcheck
     - fail
     - 14 scan_out bits unknown from 60.3 ns: those chains end on
       flip-flops without a reset

Insertion delay at the registers on the final database (ps, SS / FF)::

   clock      corner    sinks      min     mean      max
   core_clk   slow      19184    359.9    436.5    476.6
   core_clk   fast      19184    228.0    275.8    309.2
   rx_clk     slow       1188    365.9    402.2    445.0
   rx_clk     fast       1188    239.5    271.1    311.0
   reg_clk    slow         93    123.0    125.4    128.3

Port registers, spread and the farthest from the clock's mean (ps)::

   clock      corner registers      min     mean      max     skew   offset
   core_clk   slow       2286    397.2    422.7    464.9     67.8     39.3
   rx_clk     slow       1184    365.9    402.0    445.0     79.1     42.9

Macro tap trial
---------------

The row-store macros led by 25.3 and 25.6 ps at the tap step of R15. A
probe of the R15 clock-tree database listed the tree nets near their taps:
the chosen net reached the tap at 493 ps (late arrival at SS, after repair);
within 20 um one net came 9 ps earlier and one 55 ps earlier, the second too
early for the 70 ps bound. A trial on the same placement that widened the
search until some net could give the full lead chose the same net (28.6 and
28.9 ps at the tap step) and was not kept. After routing, with extracted
parasitics, the two macros lead by 36.6 and 36.8 ps and pass; three bank
macros miss instead (clock_report above).

Not run
-------

The flow's default detailed routing until clean; the sign-off checks listed
above as not reported; a record run to its end.
