R28 and R29: the framer's rotate, the macro pin edge and seg_afull
=================================================================

R27's routed database read -57.5 ps at SS before its ECO, and every endpoint
worse than -17.3 ps lay behind the framer's rotate, reached from two late,
wide selects (``runs/r27_rtl_mends.rst``). Its one router marker stood on the
same macro pin edge as R26's. R28 took a fix for each, from synthesis, and
R29 added a third for the path that R28 then showed.

Framer rotate
-------------

The framer rotated the head row by ``data_start`` behind two selects.
``buffer_empty`` chose the head row for all 512 bits, and ``new_burst``
(from the scheduler's ``row_burst_start`` through ``buffer_used``) chose the
start between ``burst_word_start`` and ``carry_count``. Three rotate levels
and the CRC term trees followed both. The rotate now turns each candidate
row (the bypass and the buffer head) by each candidate start, from registers
alone, and the late selects pick among the four results in front of the
term trees. It is the same function. ``make framer-equiv`` proves the new
module equivalent to ba270d8's with registers matched by name, and
``make framer-equiv-bad`` shows the proof failing on a copy with two of the
rotations swapped:

.. code-block:: text

   Found 7394 $equiv cells in equiv:
     Of those cells 7394 are proven and 0 are unproven.
   framer-equiv: PASS, the rewritten framer is equivalent to ba270d8's

   Of those cells 6882 are proven and 512 are unproven.
   framer-equiv-bad: the swapped copy failed the proof, as it must

In R28's tree-step database (placement parasitics, a probe of the 3,000
worst endpoints) neither select starts a failing path any more. The
framer's worst path starts at ``u_buffer/row_data`` (-25.0 ps), and its
launch register is clocked 139 ps after the capture register.

Macro pin edge
--------------

The macros' obstructions cover M1 to M4 up to their edges. Where the first M3
track outside a pin edge lies 27 to 40 nm from it, the track itself is
legal, but a VIA23 on it lands its M2 (14 nm half length) within 18 nm of
the M2 obstruction. A net that the router brings down to that track can
leave it only upwards. R26's and R27's one remaining marker (M2 spacing, 13 nm)
was of that kind, on ``u_buffer/g_bank[3].u_low``, whose track lay 27 nm out.
Three of the four pin-west banks had that spacing.

``flow/scripts/floorplan.tcl`` now moves such an origin on by sites until the
first outside track is out of that range. The banks keep their M3 and M5
tracks on the clock pin:

.. list-table::
   :header-rows: 1

   * - Macro (pins west)
     - Origin x before (um)
     - Track before (nm)
     - Origin x now (um)
     - Track now (nm)
   * - ``g_bank[1]``
     - 60.102
     - 9
     - 60.102
     - 9
   * - ``g_bank[3]``
     - 155.628
     - 27
     - 155.790
     - 9
   * - ``g_bank[5]``
     - 251.100
     - 27
     - 251.262
     - 9
   * - ``g_bank[7]``
     - 346.680
     - 27
     - 346.734
     - 9
   * - ``u_row_store/g_macro[1]``
     - 102.708
     - 27
     - 102.708
     - 27

The row store's pin-west macro keeps its track at 27 nm. Its clock pin is
24 nm wide and holds an M3 track only at that phase of the site grid, and
the floorplan's log says so. No router marker has been seen on that edge.
Whether the banks' edges route clean is known only once R29 has been
routed.

R28
---

R28 ran ``make flow-stages FLOW_THROUGH=grt FLOW_THREADS=12`` from
synthesis:

.. code-block:: text

   Timing after repair, slow: setup WNS -22.2 ps, TNS -0.3 ns; hold WNS 12.7 ps, TNS 0.0 ns
   Timing after repair, fast: setup WNS 201.0 ps, TNS 0.0 ns; hold WNS 9.9 ps, TNS 0.0 ns
   Port clocks after the late leaves: rx_clk 1184 registers at slow: 29.9 ps early, 40.3 ps late of the mean 356.1

Global route had no overflow (M2 at 49.3% of its capacity). Its repair
began at -112.0 ps on 981 endpoints, mostly framer terms, and worked down
to -37.5 ps, where ``u_seg_in/seg_afull[7]`` held it. It then ran 1,020
further passes without a change in about an hour, and R28 was stopped there.

The path that held it runs from the ``seg_channel`` input to ``seg_afull``.
R27's mend meant the bus only to pick between two flags computed from
registered state, but synthesis had merged the channel decode into the
compares, so the path crossed 11 gates (-20.1 ps at the tree step). Keeping the two flags as nets (``(* keep *)``) was not enough: synthesis
still folded the mux between the two compares into one compare with the
accepted segment on its carry, and the path crossed 13 gates in the
synthesized netlist. R29 writes the flag as the base compare OR the
accepted segment at the limit, with both compares kept as nets. In R29's
synthesized netlist (no wires) the path crosses six gates with 272 ps to
spare. A Yosys equivalence run of the new ``iltx_seg_in`` against ba270d8's,
in the manner of ``make framer-equiv``, proved all 4,724 points; it is not a
make target.

R29
---

R29 ran ``make flow-stages FLOW_THROUGH=grt FLOW_THREADS=14`` from
synthesis at 17da9b6, then the detailed route at 11 threads:

.. code-block:: text

   Timing after the tree, slow: setup WNS -194.4 ps, TNS -195.1 ns; hold WNS -73.6 ps, TNS -17.9 ns
   Timing after repair, slow: setup WNS -57.6 ps, TNS -7.2 ns; hold WNS 10.0 ps, TNS 0.0 ns
   Timing after repair, fast: setup WNS 223.1 ps, TNS 0.0 ns; hold WNS 9.9 ps, TNS 0.0 ns
   Port clocks after: rx_clk 1184 registers at slow: 30.9 ps early, 42.3 ps late of the mean 357.5
   Timing after global route, slow: setup WNS -16.4 ps, TNS -0.1 ns; hold WNS 10.9 ps, TNS 0.0 ns
   Timing after global route, fast: setup WNS 221.6 ps, TNS 0.0 ns; hold WNS 6.8 ps, TNS 0.0 ns
   Timing after global route: 13 setup and 0 hold endpoints violated

Global route had no overflow (M2 at 47.2% of its capacity), and its repair
began at -56.7 ps, where R28's began at -112.0 ps and R27's at -115.0 ps.
The ``seg_afull`` path is 4.9 ps short at the tree step and no longer
among the worst. The tree step itself came out 35 ps worse than R28's on
nearly the same netlist (the thread count changed from 12 to 14, and with
it the placement). Its worst paths, ``row_burst_start`` into the framer's
terms (-57.6 ps) and ``cfg_diag_status`` into the lanes' ``scrambled_ones``
(-52.0 ps), both launch late: ``row_burst_start`` is clocked 74 ps after
``u_framer/carry_term[162]``. After the select's own buffer tree, the
framer path now passes the last mux and goes straight into the term tree.

The detailed route ran at 11 threads from the global route database and
routed clean in 5,941 s (peak 46.3 GB, from the flow's log):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54174.
   [INFO DRT-0199]   Number of violations = 7049.
   [INFO DRT-0199]   Number of violations = 4699.
   [INFO DRT-0199]   Number of violations = 116.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

R26 and R27 each kept one marker on ``u_buffer/g_bank[3].u_low``'s pin
edge through 64 passes; with the banks' first outside M3 track at 9 nm,
R29's router ended after its fifth pass with none, at 55% utilization. The
flow wrote ``5_2_route.odb`` but no stage stamp, because the tree step's
inputs had changed during the run (the balance step of
``runs/r29_clock_tree.rst`` was merged), so the next ``make flow-stages``
starts again from the tree step. R29's routed database was not extracted,
its route ECO and final stage were not run, and sign-off's routing check
has not judged it. Its step times through global route are in
``runs/stages/r29.csv``.

Clock tree
----------

On R28's tree-step database the core_clk registers span about 112 ps of
arrival with the platform's clock wire estimate, all at a depth of 11
buffers. The latest leaves lie in the north-west corner and in the channel
between banks 4 and 5, where ``u_buffer/row_data`` sits. With the M5
estimate that the tree step uses, the same two leaves differ by 49 ps, while
R27's extraction gave 134 ps across all core_clk registers. The framer's
and the lanes' worst paths both launch from late leaves into early ones.
This spread is the next limit on setup.

Mutants
-------

The framer rewrite changed the netlist from which the mutation check draws,
and the new draw held a survivor in the striper (mutant 30): one input of
the AND that chains ``fill_need`` inverted, so that when both leading groups
need a word only one group is filled. A simulation of that mutant gave no
extra words ahead of new data and a latency no higher than the design's, but
bubbles on an idle link at the line rate with each group read in step (172
to 180 in each 500-cycle window, where the design has none). The ``linerate``
run now holds the link idle for four such windows and fails on any bubble
(c638ba8). The specification and the interface notes now state that a
group read in step presents no bubble.

.. list-table::
   :header-rows: 1

   * - Run
     - Mutants caught
     - Control mutants caught
     - Survivors
   * - before the rewrite (6381f18)
     - 29 of 30 (96.7%)
     - 18 of 20 (90.0%)
     - 10, 100, 103
   * - after the rewrite, before the new check (build/signoff/fn4)
     - 28 of 30 (93.3%)
     - 18 of 20 (90.0%)
     - 10, 30, 100, 103
   * - with the new check (f3bcd6c, build/signoff/fn5)
     - 29 of 30 (96.7%)
     - 18 of 20 (90.0%)
     - 10, 100, 103

Lines and branches stay covered at 100% in the same run.
