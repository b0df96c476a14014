R30: the striper's early group fill, from synthesis
===================================================

Cause
-----

Since the group rule of R27 (``runs/r27_rtl_mends.rst``), the striper gave
constant idle words to a group of four lanes only once every lane of the
group held no word beyond the one it presents, and only to groups that lead
from the stripe position. A lane read at the line rate in a ready phase of
its own then waited for every lane of its group and for every group ahead of
it, and was read empty meanwhile. No bench run showed it, because the idle
windows of ``linerate`` read the four lanes of each group in step.

Fix
---

Each lane now also reports ``room``, set while it holds at most one word
beyond the one it presents, and the striper keeps a copy of ``need`` from
the cycle before. A group is still given idle words once every lane in it
has ``need``. It is also given them when one of its lanes has had ``need``
for two cycles running and every lane of it has ``room``. A lane that needs
a word then waits at most a cycle for the rest of its group, though still for
a group ahead of it in stripe order that has no room, and no lane holds more
than two words ahead of new data beyond the word it presents. The cost is at most one more word ahead of new data
where lanes of a group are read in phases of their own, which the latency
run sees as 13 cycles instead of 11.

The rule was chosen on a cycle model of the lane pipeline and the striper
(not kept in the tree), over 600 phase sets at each of 12 and 16 lanes with
one- and two-row packets every 30 to 70 cycles. Filling a group when any lane
of it needs a word also gave no bubble, but put three words ahead of new
data about eighteen times as often at 12 lanes. Filling when three of four
need left bubbles at 16 lanes.

The test
--------

The idle windows of ``linerate`` now also read each lane at a random phase
of its own (four windows) and with lanes 4 and 5 ready two and one cycles
before the others (two windows), and two loaded windows carry a one-segment
packet every 30 to 70 cycles. ``make bench16`` runs them at 16 lanes. On the
RTL before the fix they fail, and after it every window passes:

.. list-table::
   :header-rows: 1

   * - Window, 12 lanes
     - Before (bubbles / ready lane-cycles)
     - After
   * - random phases, four windows
     - 175, 174, 87 and 128 of about 2,174
     - 0
   * - lanes 4 and 5 ahead, two windows
     - 173 and 169 of 2,172
     - 0
   * - one-segment packets, two windows
     - 343 of 4,348 and 341 of 4,354
     - 0

The committed windows pass at the bench's own seed. Over other seeds
(``+seed=N``) they do not always pass, so the stream is not yet continuous in
every case:

.. list-table::
   :header-rows: 1

   * - Build (12 lanes)
     - Windows counted from
     - ``bubbles`` seeds passed
     - ``linerate`` seeds passed
   * - e09da6b's rule, committed bench
     - 50 cycles after the phase change
     - 105 of 140
     - \-
   * - e09da6b's rule, bench copy
     - 300 cycles after the phase change
     - 100 of 100
     - 59 of 60
   * - a group filled when any of its lanes needs a word, committed bench
     - 50 cycles
     - 89 of 100
     - 50 of 60
   * - e09da6b's rule with idle words written while ``frame_ready`` is 0,
       bench copy
     - 300 cycles
     - 94 of 100 (95 of 100 at 16 lanes)
     - 55 of 60

The cycle model puts every bubble of its own runs within about 130 cycles of
a phase change. A change reads some lanes sooner than the line rate, and the
stripe settles within one period of the ready pattern (276 cycles). The
bench copy that counts from 300 cycles still shows one bubble at its default
seed, on lane 3 in the loaded window with random phases (4,349 ready
lane-cycles, 689 cycles after the change). A trace of that window shows
``frame_ready`` falling for single cycles on an idle link and for two after
the packet, which holds back every idle write. Letting idle words be written
while ``frame_ready`` is 0 (last row of the table) passes that seed but fails
more of the others, all in the loaded windows, so it was not taken. The
cause of the loaded-window bubbles has not been found. Both cases are listed
as ``lane_stream`` in ``signoff/pending``.

At 16 lanes the windows gave 114 to 231 bubbles in about 2,900 ready
lane-cycles before the fix, and 0 after. Before the fix each idle window
also carried fewer words than the line rate allows (at most 2,046 against
2,101), and after it at least 2,124 (2,832 against 2,802 at 16 lanes).

Latency and function
--------------------

.. list-table::
   :header-rows: 1

   * - Bench figure
     - Before
     - After (e09da6b)
   * - latency, every lane ready
     - 9
     - 9
   * - latency, line rate, one shared phase
     - 10
     - 11
   * - latency, line rate, a phase for each lane
     - 11
     - 13 (3 of 1,500 trials)
   * - latency at 16 lanes (``make bench16`` build, ``latency`` run)
     - \-
     - 12

A longer probe sweep of the latency measurement (a bench copy, not kept)
went over 13 cycles in 3 of 3,000 per-lane-phase trials, on lanes 1 and 9,
and reached 14 in 3 of 600 trials with random phases. That is listed as
``idle_latency`` in ``signoff/pending``: the stream comes first, and a lane
given idle words early holds two words beyond the one it presents.

``signoff run --only lock,design,bench,mutants,coverage`` on the merged
bench and RTL (41e66c8) passes every check: 100% of lines and branches,
93.3% of mutants caught (28 of 30) and 90.0% of control mutants. Mutant 21,
which inverts one term of lane 9's ``room``, survives. Survivors 10, 100 and
103 are unchanged. Mutant 21 changes ``room`` only in a state that lasts a
single cycle outside metaframe words, so it can move an idle fill of lanes 8
to 11 by one cycle, where idle words may fall anywhere. A probe build with the
mutation matched the real RTL in every idle window over 140 seeds and in the
latency run, apart from the worst metaframe-collision latency (22 cycles
against 16), which has no limit. It is listed as ``mutant_21``.

Layout
------

R30 runs the flow from synthesis on e09da6b's RTL at 12 threads
(``runs/stages/r30.csv``). Synthesis, floorplan and placement took 22 min.
Placement's repair ended at +2.8 ps setup at SS (from -35.6 ps, TNS
-676 ps). At the tree step:

.. list-table::
   :header-rows: 1

   * - Tree step, slow corner
     - Before its own step
     - After
   * - core_clk registers, spread of arrival (balance step)
     - 368.5 to 535.1 ps (166.6 ps)
     - 478.2 to 547.7 ps (69.5 ps)
   * - core_clk port registers from their mean (window 47 ps)
     - 59.5 ps early, 72.8 ps late
     - 32.3 ps early, 70.9 ps late
   * - rx_clk port registers from their mean (window 50 ps)
     - 31.5 ps early, 71.1 ps late
     - 27.4 ps early, 70.8 ps late
   * - macro leads (window 30 to 70 ps)
     - \-
     - 45.7 to 60.0 ps

The port clock step then fed late leaves again one by one for about an hour,
against about 22 min for R29's whole tree step. The tree's setup repair
started from -244.9 ps at SS on 6,604 endpoints (TNS -418.5 ns), the worst at
the enable of the clock gate ``u_sched/g_channel[22].u_gate.u_icg``, and
ended at -91.0 ps on 2,750 endpoints (TNS -72.1 ns), with hold at +9.4 ps at
SS and +7.1 ps at FF after 4,424 hold buffers. R29's ended at -57.6 ps. The
tree step took 6,947 s. The paths behind these figures have not been read
yet.

Not done
--------

R30 was in global route when this record was written. It has not been routed,
extracted or taken through its route ECO, final stage or ``make signoff``.
Since the stream on a loaded link is not yet continuous (``lane_stream``), the
striper may change again before the next layout.
