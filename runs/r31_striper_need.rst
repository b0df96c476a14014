R31: the striper serves a lane at its last edge, from synthesis
===============================================================

Cause
-----

The early group fill of R30 (``runs/r30_striper_fill.rst``) gave a group
idle words once one of its lanes had needed a word for two cycles, but
filled groups only in stripe order from the stripe position. A lane whose
group lay behind the stripe position also waited for a group ahead of it
with a waiting lane of its own, and a write that landed at the edge of the
lane's take reached the port two edges later, after a read two cycles on.
The early fill also let a lane hold two words beyond the one it presents,
and new data waited behind them, which is where the 14 cycles came from.
The cause lay in writing idle words by whole groups in stripe order against
lanes read in phases of their own, with a threshold (``need``) that did not
say when a lane's next word had to be written.

Fix
---

A word written into a lane queue at edge e is presented after edge e + 2,
and two reads at the line rate are at least five cycles apart. A lane that
holds one word after a take therefore has to be written within two edges of
that take. The lane now raises ``need`` exactly then: when it holds no word,
or one word and took none at the last edge (``took`` is a new register). The
striper gives idle words to every group from the stripe position up to the
last group with a lane in ``need``, a whole round in one cycle if need be,
because idle words need no row select. A framer row that follows a control
word is placed behind one or more idle groups when a lane in ``need`` lies
beyond its own groups, and a row that ends a burst can be followed by idle
groups in the same cycle. The write data of each lane is selected for each
possible placement from the registered stripe position, and the placement,
which comes late from the lanes, picks last. ``room`` is now a free queue
entry, and ``queue_count`` counts the words in the queue; the write-to-take
count and its from-queue flags are gone.

A first version also wrote idle words while a framer row waited for room.
In the latency run of the time, which moved per-lane phases while the lanes
ran, a lane left several words behind was refilled by every idle write and
held ``frame_ready`` at 0, and packets waited over 5,000 cycles. Idle words
now go only where no framer row is offered (60c5687).

The test
--------

The testbench, written from the specification and the interface, gained steady-phase windows in ``linerate`` and ``bubbles``:
162 windows at 12 lanes, each with the phases set while the lane stage is
stopped, counted from 300 cycles after the start, 500 cycles idle and 500
with one-segment packets, failing on any bubble. The ``latency`` run now
places each per-lane phase set with the lane stage stopped and keeps it for
8 to 16 trials: 96 stepped sets, 360 random sets and 4 sets at the fixed
phases 0.293 + 0.110 i at the accepting edge, after 256 trials with one
shared phase.

.. list-table::
   :header-rows: 1

   * - Bench, 12 lanes, default seed
     - R30's RTL (48b2cea)
     - This RTL
   * - steady-phase windows with a bubble
     - 9 of 162 (7 of the 8 at the fixed bubble case)
     - 0 of 162
   * - ``latency``, random phases (trials moved while running, 6,000)
     - 14
     - \-
   * - ``latency``, per-lane phases set with the stage stopped
     - \-
     - 13 (random sets), stepped 12, shared 10, fixed 10, every lane ready 12:
       at 0c2b307 over seeds 1 to 6 at 12 and 16 lanes, and at 6f3201a over
       seeds 1 to 3 at 12 lanes and seed 1 at 16

On R30's RTL the random-phase trials went over 13 in 12 of 5,981 clear
trials. On this RTL, with phases kept fixed while the lanes run, no trial
of any set or seed went over 13; the random sets reach 13 in 1 to 7 of
2,880 trials per seed.

The restructured latency run does not separate the two RTLs: built with
the striper and lane of 48b2cea it also gives 13 cycles at seeds 1 to 7,
with fewer trials at 12 and 13 than the current RTL. The 14-cycle cases of
48b2cea came with phases moved between trials while the lanes ran. In that
form of the run (6,000 random-phase trials, bench at 5336127) the current
striper reached 24 cycles, because each early read leaves a lane behind and
the lags add up, where 48b2cea, whose room rule read the lanes ahead empty
instead, reached 14. This is listed as ``lane_lag_latency`` in
``signoff/pending``.

Over ``+seed=2`` to 9 the ``bubbles`` run passes at 12 and 16 lanes. The
``linerate`` run fails at 3 of 8 seeds at 12 lanes and 2 of 8 at 16, always
in its older loaded windows, which move every lane's phase while the lanes
run after a stretch with lanes held not ready for 20 to 170 cycles. At each
such bubble the lanes' word counts differed by five to six words. A lane
that takes fewer words than the others stays behind until the lane stage
restarts, and the queues absorb about five words of that lag; this is stated
in the interface ("Lane port") and listed as ``lane_stream`` in
``signoff/pending``. The same run passes at the default seed.

Layout
------

Synthesis gave 158,272 cells (R30 158,302) in 450 s, and placement's repair
took setup at SS from -128.1 to +0.2 ps. A first placement of the change
without the idle-word gate (f7ea889) ended its repair at -21.8 ps, and none
of its 181 endpoints below 0 ps lay behind the striper: 167 were in the
framer behind ``u_sched/row_burst_start``, 8 in lane scramble registers and
6 in the segment input (OpenROAD on 3_place.odb with placement parasitics).

The tree step stopped at once on the first run: the tree builder's dummy
load ``clkload0`` formed a balance group with no timed register pin, and its
mean divided by zero. The balance now leaves such a group out and names it.

The tree step then ended in 4,088 s at 8 threads (R30 6,947 s at 12). The
balance took the core_clk registers from 367.2 to 465.4 ps at SS to 426.2 to
484.4 ps with 200 delay buffers. The port clock step left the core port
registers 17.0 ps early and 64.6 ps late of their mean at SS (R30 32.3 and
70.9) and the rx port registers 14.8 and 33.6 ps, with 105 delay buffers for
late leaves. The tree's repair took setup at SS from -240.5 ps (6,015
endpoints, TNS -250.6 ns) to -41.1 ps (1,903 endpoints, TNS -17.8 ns), and
hold to +10.6 ps at SS and +8.2 ps at FF with 3,334 hold buffers (flow log of
the tree step).

The paths below 0 ps on the tree step's database (OpenROAD with placement
parasitics, 3,259 endpoints) were mostly a new class: 2,660 endpoints ran
from a lane's ``read_pointer`` through its ``need`` and ``room`` to the
striper and back to every lane's ``queue_data``. The lane formed ``need``
and ``room`` from a subtract and an add of its pointers and stage flags, and
the striper's fill and row placement then selected each lane's write data.
The next layout takes ``need`` and ``room`` from registers: each lane keeps
its word count and its room as flip-flops loaded from the next state, and an
assertion in every bench run checks them against the state they mirror.

Global route on that database ended its first pass with overflow, cleared
it in extra iterations and reported none at the end, with 2,128,917 um of
wire (R26 1,942,423 um). It was stopped by hand during its repair, so it has
no timing figure and no stamp, and the next layout starts from synthesis
with the registered ``need`` and ``room``. The stage record is
``runs/stages/r31.csv`` (``make stage-record RUN=R31``).

Not run on this layout: detailed route, route ECO, final stage, make
clock-report, make ir-drop and make signoff.

