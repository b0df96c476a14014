Runs
====

One row for each run that decided something. Slack is at the SS corner
against the 941 ps core clock, with 28 ps uncertainty and 5% derates; a dash
marks a figure that the run did not produce. Each run has a record beside
this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um²)
   * - R01 first synthesis, 16 lanes
     - before 1e6e083
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19,688 cells, 25,600 macros
   * - R02 constraints on the first RTL
     - before 1e6e083
     - floorplan
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R03 early sign-off on the floorplan
     - before 1e6e083
     - floorplan
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R04 first placement, 16 lanes
     - before 1e6e083
     - global placement, repair stopped
     - -380
     - \-
     - \-
     - 5.59% of tiles (placer estimate)
     - \-
     - 53.9% utilization
   * - R05 power grid against the drop
     - before 1e6e083
     - placement (scratch legalization)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R06 synthesis at 12 lanes
     - 1e6e083
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 18,514 cells, 25,588 macros
   * - R07 CI flow from a clean checkout, 12 lanes
     - 1e6e083
     - global placement
     - -265
     - -922.6
     - \-
     - placement overflow 9.9% at the end (placer target 10%)
     - \-
     - 52.7% utilization, 22,029 um² cells
   * - R08 placement at 12 lanes, dense grid
     - 1e6e083 with the R05 grid and a 30% repair
     - detailed placement
     - -139.5
     - -252.4
     - 0.0 (ideal clocks)
     - 5.44% of tiles (placer estimate)
     - \-
     - 52.7% utilization, 22,035 um² cells; drop 1.51% VDD, 2.62% VSS
   * - R10 write register (design review row 15)
     - c729ccb
     - detailed placement
     - -4.3
     - -0.025
     - \- (ideal clocks)
     - \-
     - \-
     - 53% utilization, 163,987 instances
   * - R11 frozen RTL
     - d983aa1
     - detailed placement
     - -3.0
     - -0.003
     - \- (ideal clocks)
     - 5.13% of tiles (placer estimate)
     - \-
     - 52.2% utilization, 21,513 um² cells, SLVT 14.1%
   * - R12 clock trees, frozen RTL
     - b30c4b6
     - clock tree and repair
     - 0.0 (flow reading)
     - 0.0
     - +10.0 ps at SS, +9.9 ps at FF
     - \-
     - \-
     - 9,216 hold buffers; port-register offset 54.7 ps at SS
   * - R13 global route, frozen RTL
     - b30c4b6
     - global route (failed with overflow)
     - \-
     - \-
     - \-
     - 17 on M6 after 30 extra iterations
     - \-
     - 174,028 instances
   * - R14 short supply stacks (trial on the R12 database)
     - a2a86c0
     - global route; detailed route stopped for memory
     - \-
     - \-
     - \-
     - 0 after 3 extra iterations
     - \-
     - 174,028 instances
   * - R15 make signoff from a clean checkout
     - a2a86c0
     - detailed route, second pass (not finished)
     - +1.2 at global route (flow reading)
     - 0.0
     - +10.2 ps at SS, +10.0 ps at FF (flow reading)
     - 0
     - 57,566 after the first pass
     - 52.1% placed; 9,534 + 492 hold buffers
   * - R16 static drop with the short supply stacks
     - 24ef471
     - placement (scratch grids)
     - \-
     - \-
     - \-
     - 0 with each trial grid
     - \-
     - VSS 3.13% (estimate; 2.66% with full stacks)
   * - R17 first GDS and sign-off run, router bounded to two passes
     - 9b8d2d3 (stages to global route from a2a86c0)
     - GDS; sign-off verdict SIGNOFF FAIL (17 checks pass)
     - -65.0 (extracted, sign-off)
     - -8.9
     - -12.8 ps at SS, -24.9 ps at FF (one input port)
     - 0
     - 8,197 router violations; 405 shorts; 13 deck rules on 195 of 975 windows
     - 53.7% final; 166,680 instances
   * - R18 register names, chain ends, north-band grid, router reserves
     - a387256 (the files it ran with)
     - global route
     - -65.1 at global route (flow reading)
     - -5.4
     - +15.7 ps at SS, -17.9 ps at FF at global route (flow reading)
     - 0 after 17 extra iterations
     - \-
     - 148,619 cells at synthesis; VSS 2.11% (estimate)
   * - R19 router resume and timing ECO on R17's layout
     - 745f64b
     - ECO up to its router step
     - +5.1 in the resizer's reading after repair, from -65.0
     - \-
     - met with 10 ps margin in the resizer's reading
     - congestion left to the router
     - \-
     - 3,272 nets to reroute
   * - R20a RTL-freeze outline, chains by clock leaf, SLVT tree, R18's grid
     - 1f24bdd to ae48850
     - clock tree
     - -51.7 after the tree's repair (flow reading)
     - -0.8
     - met at both corners after 4,630 hold buffers (flow reading)
     - \-
     - \-
     - 52% placed; 4,419 hold buffers, 500 of them on scan inputs
   * - R20 the same with two rows of stack cuts over the row store
     - 9d65287 (synthesis adopted from R20a)
     - global route
     - -84.2 at the start of global route's repair, -5.4 after it (flow reading)
     - -13.7 before repair
     - met at the tree step after 4,793 hold buffers (530 on scan inputs)
     - 0
     - \-
     - 52% placed
   * - R21 proofs of control mutants 100 and 103
     - a7c798a
     - formal, k-induction
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R22 hand-off views of R17's final database
     - 8a6cde2
     - views and read-back
     - -65.0 with the standalone SDC (equal to sign-off's)
     - -8.86
     - -11.4 ps at SS
     - \-
     - \-
     - \-
   * - R23 R20 with trimmed macro taps, first route without a pass bound
     - 067f1ef
     - detailed route (not ended when recorded)
     - -0.1 at the end of global route (flow reading)
     - -0.0
     - +14.6 ps at SS, +9.6 ps at FF at global route (flow reading)
     - 0
     - 51,625 after the first pass, 5,903 after the second, 3,837 after the third
     - 52% placed; 4,681 hold buffers at the tree step
   * - R24 late rx port leaves fed anew, router on jemalloc
     - 093d3e4, f8db856
     - detailed route, clean; route ECO running when recorded
     - -7.0 at the end of global route (flow reading)
     - -0.0
     - +10.2 ps at SS, +10.0 ps at FF at global route (flow reading)
     - 0
     - 52,341 after the first pass, 0 after the eighth; no antenna
     - 52% placed; 4,530 hold buffers at the tree step
   * - R25 pass-through stages over their pins, placement trials
     - a8100f8, 7bc76ca (branches)
     - placement
     - -75.9 with fences; -87.6 before repair with the move (-84.6 without)
     - -89.7 with fences
     - \-
     - \-
     - \-
     - 53.6% placed with fences
   * - R26 R24 rebuilt, late rx chains spread from feed to leaf
     - cec4aa9 (flow through detailed route), f66c047 (route ECO and final stage)
     - final database; sign-off run stopped before its verdict with routing and timing not ended; drc, lvs and rtl pass every judged item
     - -2.7 at the end of global route (flow reading); -31.9 routed and extracted before the ECO; -42.4 on the final database
     - -1.6 before the ECO; -4.6 on the final database (290 endpoints)
     - +14.3 ps at SS, +9.6 ps at FF at global route (flow reading); -1.9 ps at SS, -21.8 ps at FF before the ECO; +10.5 ps at SS, +5.1 ps at FF on the final database
     - 0
     - 52,726 after the first pass, 1 from the fifth to the last (M2 spacing at a macro pin edge); the ECO's third run, in one router run, 3,563, 675 and 597, then the same 1 to its 64th pass; sign-off drc passes every judged rule
     - 53.7% final utilization (22,705 um² cells); the ECO reroutes 498 nets with unchanged cells locked
   * - R27 the mended RTL (striper idle groups, seg_afull, register port), from synthesis
     - e5562ef (RTL), 2e6cb3f (flow)
     - detailed route; route ECO stopped in its repair, final stage not run
     - -12.7 at the end of global route (flow reading, 20 endpoints); -57.5 routed and extracted before the ECO (339 endpoints)
     - -0.0 at global route; -4.6 before the ECO
     - +16.9 ps at SS, +9.6 ps at FF at global route (flow reading); -3.9 ps at SS, -9.3 ps at FF before the ECO
     - 0
     - 52,259 after the first pass, 5,756 after the second, 3,728 after the third, 1 from the tenth to the 64th (M2 spacing at a macro pin edge)
     - \-
   * - R28 framer rotate rewrite and macro pin-edge rule, from synthesis
     - ba3899e
     - global route, stopped in its repair
     - -22.2 after the tree step's repair; -37.5 in global route's repair, held by ``seg_afull``
     - -0.3 after the tree step
     - +12.7 ps at SS, +9.9 ps at FF after the tree step
     - 0
     - \-
     - \-
   * - R29 ``seg_afull`` written as compare OR gated compare, from synthesis
     - 17da9b6
     - detailed route, clean; not extracted, ECO and final stage not run
     - -57.6 after the tree step's repair; -16.4 at the end of global route (flow reading, 13 endpoints)
     - -7.2 after the tree step; -0.1 at global route
     - +10.9 ps at SS, +6.8 ps at FF at global route (flow reading)
     - 0
     - 54,174 after the first pass, 7,049, 4,699, 116 and 4 after the next four, 0 at the end; no antenna violation
     - \-
   * - R29 tree step again on R29's placement, core_clk balanced by measurement
     - 5bb786e
     - tree step and its repair
     - -41.6 after the tree's repair (flow reading, 430 endpoints; R29 -57.6, 422)
     - -3.2 (R29 -7.2)
     - +10.0 ps at SS, +9.7 ps at FF after the tree's repair
     - \-
     - \-
     - 3,538 hold buffers at the tree step (R29 3,646)
   * - R30 striper's early group fill, from synthesis
     - e09da6b
     - tree step; global route running when recorded
     - +2.8 after placement's repair; -244.9 before the tree's repair (6,604 endpoints), -91.0 after it (2,750 endpoints)
     - -418.5 before the tree's repair, -72.1 after it
     - +9.4 ps at SS, +7.1 ps at FF after the tree's repair
     - \-
     - \-
     - 158,302 cells after synthesis
   * - R31 striper that serves a lane at its last edge, from synthesis
     - 60c5687
     - global route, stopped by hand in its repair
     - +0.2 after placement's repair; -240.5 before the tree's repair (6,015 endpoints), -41.1 after it (1,903 endpoints)
     - -250.6 before the tree's repair, -17.8 after it
     - +10.6 ps at SS, +8.2 ps at FF after the tree's repair
     - none at the end of global route (extra iterations), 2,128,917 um
     - \-
     - 158,272 cells after synthesis
   * - R32 need and room from registers, from synthesis
     - 7a5d778
     - placement; tree step running when recorded
     - -43.0 before placement's repair, +0.1 after it
     - -0.7 before placement's repair, 0.0 after it
     - \-
     - \-
     - \-
     - 158,636 cells after synthesis
   * - R33 the RTL at faffe62 through detailed route
     - faffe62
     - detailed route, stopped by hand in its fourth pass
     - +0.1 after placement's repair; -27.2 after the tree's repair (16 endpoints); -61.8 before global route's repair, +0.5 after it (estimate)
     - -0.1 after the tree's repair, 0.0 after global route's
     - +23.3 ps at SS, +9.1 ps at FF after global route's repair
     - none at the end of global route, 2,075,250 um
     - 54,382, 7,547 and 5,061 router violations after the first three passes
     - 158,636 cells after synthesis
   * - R34 the scheduler's reset as the last term, from synthesis
     - 64c1ae9
     - placement; tree step stopped by hand in its port clock step
     - -56.9 before placement's repair, +0.2 after it
     - -3.3 before placement's repair, 0.0 after it
     - \-
     - \-
     - \-
     - 158,069 cells after synthesis
   * - R35 feed buffers for the macro clock taps, RTL of 64c1ae9
     - 43eef03, route ECO at 3e76472
     - route ECO, clean
     - +0.2 after placement's repair; -3.1 after the tree's repair (8 endpoints); -0.0 after global route's repair (1 endpoint, estimate); -46.8 routed and extracted before the ECO (292 endpoints), -37.0 after it (66 endpoints)
     - 0.0 after the tree's and global route's repair; -3.1 routed before the ECO, -0.8 after it
     - +11.1 ps at SS, +5.7 ps at FF after the ECO; -8.7 and -10.4 ps before it
     - none at the end of global route, 2,029,471 um
     - 0 after eight router passes (52,752 after the first), no antenna violation; 0 after the ECO's five
     - stage keys of R34 through placement
