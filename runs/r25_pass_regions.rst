R25: pass-through stages fenced over their pins, judged at placement
=====================================================================

The specification's floorplan puts pass-through stage A at the east end of
the south band, above the entry pins, and stage B at the east end of the
north band, under the exit pins, so that the bus crosses the die in the
full-cycle path from A to B and not in the 400 ps port budgets. The
placer does not keep to that. In R23's global-route database (the same
placement as R20 and R24) both stages are split between the bands:

.. list-table::
   :header-rows: 1

   * - Registers (R23 placement)
     - South band (y < 70 um)
     - Between
     - North band (y > 190 um)
   * - Stage A (``u_rx_pass/stage_a``)
     - 242
     - 8
     - 326
   * - Stage B (``u_rx_pass/rxp_out_data``)
     - 219
     - 11
     - 346

Every pass-through path meets timing there (entry +305.9 ps, A to B
+608.6 ps, exit +167.2 ps at SS in the placement estimate), so the split
costs no slack today, but bits whose stage A sits in the north band cross
the die inside the input budget.

Attempt: exclusive regions
--------------------------

R25 ran the placement stage alone (2 threads, 3,318 s, peak 2.8 GB) from
R24's synthesis and floorplan, with one region a stage placed before
global placement (``PRE_GLOBAL_PLACE_SKIP_IO_TCL``): x over the entry and
exit pins (295.92 to 378.81 um), 22 rows for the 576 registers at 0.8 of
the placement density, and 5 rows between the pins and the region for the
port buffers. In this OpenROAD the global placer treats every region as a
fence, whatever its type, and the detailed placer refuses ungrouped cells
on a region's sites (10 of 10 moved out in a trial with an inclusive
region), so the regions were exclusive.

.. list-table::
   :header-rows: 1

   * - At placement, SS, flow's estimate
     - R23 (R24) placement
     - R25, fenced
   * - Stage A south / between / north
     - 242 / 8 / 326
     - 576 / 0 / 0
   * - Stage B south / between / north
     - 219 / 11 / 346
     - 0 / 0 / 576
   * - Routability inflation (GPL-1012)
     - 27.72 um\ :sup:`2` (+0.13%)
     - 34,063 um\ :sup:`2` (+155.73%)
   * - Last routing overflow estimate (GPL-0041)
     - 3.98% of tiles
     - 9.85% of tiles
   * - Worst slack in timing-driven placement (GPL-0106)
     - -20.7 ps
     - -211.9 ps
   * - Setup after the placement's repair
     - +2.6 ps, TNS 0.0
     - -75.9 ps, TNS -89.7 ns, RSZ-0062
   * - Wire after detailed placement (DPL-0022)
     - 1,384,985 um
     - 1,944,442 um
   * - Utilization
     - 52.4%
     - 53.6%

The global placer weighs each region's overflow equally when it decides
that placement has converged, so the two regions of 576 cells each count as
much as the 138,000 cells outside them. It reported an overflow of 0.620
while the main region stood at 0.790, and 0.194 against 0.387, and began its
routability and timing passes with the core logic still clumped. The
fences put every register where the specification wants it and cost the
block 40% more wire and the setup closure. The change stays out of the
flow, and the split is listed as a weakness. The next attempt is to place
the 1,152 registers in columns over their pins before global placement and
fix them, so that the global placer runs as in R23.

Attempt: registers moved after global placement
-----------------------------------------------

The second attempt (``flow/scripts/pass_stages.tcl`` on the ``passthru2``
branch, 7bc76ca, not in the flow yet) leaves global placement alone and then
moves each stage A register, with the buffers between it and its entry
pin, to the pin's x in rows just above the pins, and each stage B register
with its exit inverter and buffers to rows just below the exit pins. The
cells stay placed, not fixed, so the resizer and the detailed placer may
still act on them. It was judged on R24's global placement (placement key
``62fff0a795f6``) in one session with the detailed placer's settings, at
one thread (6.5 min, 2.6 GB), against the same detailed placement without
the move:

.. code-block:: text

   Pass-through stage A: 576 registers and 904 port cells over 295.98 to 378.78 um, 10 + 18 rows from y 2.16 to 9.72 um, moved 80.7 um on average

.. list-table::
   :header-rows: 1

   * - SS, placement estimate, before repair
     - Without the move
     - With the move
   * - Stage A south / between / north
     - 242 / 8 / 326
     - 576 / 0 / 0
   * - Stage B south / between / north
     - 219 / 11 / 346
     - 0 / 0 / 576
   * - Setup WNS, TNS, endpoints
     - -84.6 ps, -2.1 ns, 61
     - -87.6 ps, -2.2 ns, 64
   * - Entry, A to B, exit worst slack
     - +306.0, +610.2, +167.3 ps
     - +481.6, +190.2, +215.6 ps
   * - Wire (HPWL) after detailed placement
     - 1,383,488 um
     - 1,503,712 um
   * - Wire to the stages' scan inputs
     - 1,631 um
     - 118,974 um
   * - Largest move of a cell the script did not move
     - 38.91 um
     - 38.32 um

The worst path is the same core path in both (``u_sched/burst_left_q[4]``
to ``u_seg_in/wr_data[207]``), with the same cells. The die crossing now
lies in the full-cycle path from A to B, as the specification wants it.
The extra wire is almost all scan: the chains keep the order they were
stitched in before global placement, so hops between moved registers
cross the die; without those pins the wire rises 0.2%. Reordering the rx
clock's chains by location after the move is the next step, then a whole
placement and global route before the change joins the flow. The resizer's
answer to the 576 wires of about 230 um from A to B has not been measured.
