R33: the RTL at faffe62 through detailed route, and the scheduler's reset
==========================================================================

Layout
------

R33 ran ``make flow-stages`` from synthesis at faffe62, with
``FLOW_THREADS=12`` through global route and 13 threads for the detailed
route. Its stage keys equal R32's through placement (synthesis
b1436b605fa9, floorplan 5f3171bd85b5, placement c09c9eab21d6), and so do its
figures: 158,636 cells, and placement's repair from -43.0 to +0.1 ps at SS.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at SS and FF
     - Notes
   * - placement, before and after repair
     - -43.0 ps (TNS -0.7 ns), +0.1 ps
     - \-
     - 158,636 cells
   * - tree, before its repair
     - -106.4 ps, 3,664 endpoints, TNS -84.7 ns
     - -77.3 ps, -57.3 ps
     - 887 hold endpoints
   * - tree, after its repair
     - -27.2 ps, 16 endpoints, TNS -0.1 ns
     - +10.6 ps, +9.7 ps
     - 4,054 hold buffers; step 2,188 s
   * - global route, before its repair
     - -61.8 ps, 729 endpoints
     - \-
     - worst at ``u_framer/frame_data[133]``
   * - global route, after its repair
     - +0.5 ps, no endpoint below 0
     - +23.3 ps, +9.1 ps
     - no overflow, 2,075,250 um; 128 hold buffers; step 2,361 s

The detailed route started at 13 threads from the global route database
and was stopped by hand in its fourth pass, after 2 h 25 min, once the
reset check below had sent the next layout back to synthesis. Its first
three passes left 54,382, 7,547 and 5,061 violations (R29: 54,174, 7,049 and
4,699), and the first pass peaked at 47,171 MB (flow log of R33's detailed
route). The passes ran slower than R29's because synthesis, placement and
the sign-off function run of the next RTL shared the cores. The stage
record is ``runs/stages/r33.csv`` (``make stage-record RUN=R33``). R33 was
not extracted, and has no route ECO or final stage.

The four-state reset check
--------------------------

``make reset-xcheck`` on R33's synthesized netlist failed in all eight
sequences. ``seg_afull`` was unknown from the first checked sample (60 ns),
then ``seg_ready`` and ``lane_valid`` once traffic began:

.. code-block:: text

   reset-x: seg_afull unknown in 300 samples from 60.0 ns to 342.0 ns
   reset-x: lane_valid unknown in 147 samples from 204.0 ns to 342.0 ns
   reset-x: FAIL, sequence held, 11429 unknown output bits in 300 samples, 3 other faults

The unknown started in the scheduler. ``eligible_q[19]`` stayed unknown for
the whole reset, although a Yosys SAT proof on the scheduler module showed
its D input at 0 under ``rst_n`` = 0 for every value of the other inputs and
flip-flops (and found a counterexample with ``rst_n`` = 1). No single cell
was pessimistic. The mapped logic let the reset reach the flip-flop only
through a path that reconverged with the burst registers, which have no
reset and whose enable, ``issue_new``, was itself unknown through
``eligible_q``. From the release on, the unknown spread through
``credits_q`` and ``rd_valid`` into the segment input's allocation counts,
hence ``seg_afull``. With that net held at 0 during the reset, the next
unknown came with the first segment: the segment input compares
``rd_next_bank`` with its slot banks while ``rd_next_valid`` is low, and
``rd_next_bank`` comes from ``burst_bank_q``, which had no reset.

The same check passed on R29's synthesized netlist of an older RTL, so the
pessimism depends on how synthesis happens to map the loop.

Fix
---

Two changes to the scheduler (a16180b, 64c1ae9):

- ``eligible_q`` is loaded with ``rst_n & cfg_enable & xon & eligible_next``,
  where ``eligible_next`` is the issue and stay select kept as a net, so that
  the reset is the last term of the flip-flop's input. A Yosys equivalence
  run against the scheduler at faffe62 (a script that is not kept) proved
  every point.
- ``burst_bank_q`` is cleared by the reset. Its value reaches
  ``rd_next_bank`` only before the first burst, while ``rd_next_valid`` is
  low.

Synthesis of the new RTL (R34) gave 158,069 cells, and ``make
reset-xcheck`` passed all eight sequences on it. ``make reset-xcheck-bad``
and ``make reset-xcheck-no-reg-gate`` still fail on their broken copies of
that netlist, and ``signoff run --only lock,design,bench,mutants,coverage`` passed at
64c1ae9: bench 17 of 17, 100% of lines and branches, 29 of 30 mutants and
18 of 20 control mutants in the draw of the new RTL, survivors 10, 100 and
103. The draw changed with the RTL; the survivor 110 of the draw at
faffe62 is not in it, and its weakness stays listed. ``make
mutant100-proof`` passed on the new scheduler. The
change costs ``eligible_q`` about 11.6 ps before layout (OpenSTA at SS on
the synthesized netlists, no wires): the last gate is now a NOR2 with a
rising output.

Open
----

``fill_q`` is in the same loop and keeps its plain reset. It was reset in
the four netlists that were simulated, but its form does not force it.
``(* keep *)`` does not make synthesis use the kept net either, so the fix
is shown on these netlists and is not guaranteed for later ones. The
segment input's slot bookkeeping has no reset; it went unknown only through
``rd_next_bank``.

R33's layout carries the netlist that fails the check, so it is not taken
further: the next layout, R34, starts from the synthesis of 64c1ae9.

R34's placement (64c1ae9, two threads, ``runs/stages/r34.csv``) repaired
setup at SS from -56.9 ps (TNS -3.3 ns) to +0.2 ps. Its tree step ran at
four threads and was stopped by hand in the port clock step after 1 h 40
min. There the core_clk port registers started 97.4 ps late of their mean
at SS, where R33's started 36.3 ps late, and the step was still feeding late
leaves one by one (flow log of R34's tree step). The next run of
the tree step starts from R34's placement.
