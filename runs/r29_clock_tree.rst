R29 tree step: clock gates and register subtrees balanced by measurement
========================================================================

R29's tree step left setup at -57.6 ps at SS after its repair (422
endpoints, -7.2 ns), and the worst paths launched from late core_clk leaves
into early ones. The tree step was run again alone on R29's placement
(the placed database and constraints of that run), with the ORFS
target ``do-cts`` at 4 threads and the flow's other variables, because
``make flow-stages`` had no stamps for the copied stages and would have
started from synthesis. The arrivals below are the late rising arrival at SS
with the tree step's own estimate (``set_wire_rc -clock -layer M5``,
placement parasitics), unless a line says otherwise.

Cause
-----

Two things spread the core clock.

The tree builder keeps its buffers off the macros' outlines only. The macro
band has rows only in the four 25 um channels between bank pairs, so the
0.72 um seam between the low and the high macros and the 4.3 um gap inside
each pair hold no site. The builder ran the register tree's trunk along the
seam (y = 141.8 um) and put branch points in the gaps, and the detailed
placement inside the tree step then moved those buffers out, after the tree
had been balanced. A probe that ran the builder alone on R29's placement
gives the moves:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Placed by the builder (um)
     - After detailed placement (um)
     - Moved (um)
   * - ``clkbuf_1_0_1_core_clk_regs``
     - 89.0, 141.8
     - 57.0, 141.8
     - 32.1
   * - ``clkbuf_1_1_0_core_clk_regs``
     - 205.1, 141.8
     - 228.7, 141.8
     - 23.7
   * - ``clkbuf_2_1_0_core_clk_regs``
     - 93.4, 172.6
     - 93.4, 191.7
     - 19.2
   * - ``clkbuf_0_core_clk_regs``
     - 170.0, 141.8
     - 152.7, 141.8
     - 17.4
   * - ``clkbuf_2_0_0_core_clk_regs``
     - 93.4, 106.7
     - 93.4, 92.6
     - 14.1

The left trunk buffer went 32 um west into the channel, past the column at
x = 93.8 um where both of its children stand. Each child is now reached over
86 um of wire with no buffer between, at 66 ps of input slew, and that level
takes 54 ps (19 ps of wire, 35 ps in the buffer) where the same level on the
right side takes 32 ps over 35 um. The west half of the register tree is
the later one: its registers average 471.0 ps, the east half's 459.1 ps,
and the means of the sixteen subtrees four levels down run from 442.9 ps
(``clkbuf_4_9_0``, the framer's capture side) to 486.9 ps
(``clkbuf_4_5_0``, north-west). Further down, legs from 5 to 44 um long
leave the same mark in a smaller measure (input slews of 50 to 63 ps at
``clkbuf_4_4_0``, ``4_10_0``, ``4_11_0`` and ``4_15_0``).

The 44 clock gates (12 lanes, 32 scheduler channels) form a tree of their
own, and the latency balancing of the builder (CTS-0033) matched it to the
register tree with its own delay model: it put 20 delay buffers in, one of
them (``delaybuf_19``, 41 ps) at the register tree's root. On the timer's
figures the gates come out early. Each gate's registers lie within 10 ps
of each other, but the gates' means lie 8 to 54 ps ahead
of the register tree's mean (lanes 1 and 4 the earliest).

Of the 422 failing endpoints after repair, 418 were traced to their leaves.
71 ran from ``clkbuf_4_4_0`` (late) into the lanes' gated registers with 27
to 82 ps of skew against them. The framer's paths all launch from
``u_sched/row_burst_start`` in ``clkbuf_4_7_0``: into ``4_8_0`` (118) and
``4_9_0`` (13) they had 6 to 21 ps against them, and into ``4_10_0`` (172)
the skew was in their favour by 4 to 13 ps. 111 of the 418 failed by less
than their skew.

Changes tried
-------------

Three changes were tried, the first two with the tree builder and its
detailed placement alone (a probe of about two and a half minutes, before
the macro taps, the port clock step and repair), the third through the
whole tree step.

Keep-outs for the tree builder. Each group of macros whose row halos meet
was covered by one hard placement blockage while the tree was built (seven
in all), and the blockages were taken off again after it. No buffer of the
register tree's levels then moved more than 2 um (the long-wire buffers of
the builder's net repair and ``clkbuf_regs_0`` still moved 8 to 29 um), and
the trunk came out balanced and 31 ps faster.
The builder's obstruction handling, however, keeps each branch point at its
target distance from a parent that it has already moved, and with the whole
band blocked it walked the north-west branch points down the channel at
x = 133 um. Fifteen leaf buffers in the north-west corner were then fed over
100 to 148 um, at up to 174 ps of slew, and the register tree spread over
85.9 ps, against 51.2 ps for the same probe without keep-outs. This change
was not taken.

``-no_obstruction_aware``. The builder placed its points inside the macros,
and detailed placement moved 23 clock buffers by more than 10 um (9
without the option). The register tree spread over 58.2 ps and the
scheduler's gated registers over 94.5 ps. This change was not taken.

Balance by measurement (``flow/scripts/clock_balance.tcl``, sourced first in
``cts_repair.tcl``, ahead of the macro taps). The core clock's tree is cut
into groups: each clock gate with its registers, and each register subtree
with at most 1,000 registers (71 groups, 27 of them register subtrees,
about four levels below the root). Each group's mean arrival at SS, midway
between early and late as the other clock steps take it, is brought toward
the latest group's mean by ``BUFx2_ASAP7_75t_L`` buffers in front of its
input, one for each group in a round, until no group lies more than half a
buffer early. The tree step's own lines:

.. code-block:: text

   Clock balance before: core_clk 19170 registers at slow: min 366.7 mean 420.3 max 451.9 ps
   Clock balance before: core_clk 19170 registers at fast: min 244.7 mean 280.0 max 304.4 ps
   Clock balance: 71 groups (44 clock gates), means 369.4 to 442.9 ps at slow
   Clock balance: round 0 delayed 63 groups by 20.4 ps on average
   Clock balance: round 1 delayed 32 groups by 17.5 ps on average
   Clock balance: round 2 delayed 12 groups by 17.6 ps on average
   Clock balance: round 3 delayed 2 groups by 17.4 ps on average
   Clock balance: 109 delay buffers
   Clock balance after: core_clk 19170 registers at slow: min 426.2 mean 442.6 max 463.2 ps
   Clock balance after: core_clk 19170 registers at fast: min 280.4 mean 292.3 max 305.6 ps

The core_clk port registers then came within 16.3 ps early and 23.2 ps late
of their mean, so the port clock step put no delay buffer on core_clk (R29:
98 leaf groups).

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree step, R29's placement
     - R29
     - With the balance
   * - All core_clk registers, SS (ps)
     - 390.8 to 493.6 (102.8)
     - 459.1 to 514.2 (55.1)
   * - Register tree alone, SS (ps)
     - 434.9 to 493.6 (58.7), mean 464.1
     - 459.1 to 499.6 (40.5), mean 476.3
   * - Gated registers' group means against the register tree's mean (ps)
     - 54.4 to 8.1 early
     - 10.9 early to 37.1 late
   * - Port registers, farthest from the mean (``make clock-report``, SS and FF)
     - core_clk 37.3 and 27.4, rx_clk 42.3 and 34.7
     - core_clk 22.9 and 16.6, rx_clk 42.3 and 34.7
   * - Macro leads (window 30 to 70 ps at SS)
     - ``g_bank[7].u_low`` 15.0 ps, fails
     - ``g_bank[2].u_high`` 28.4 ps, fails
   * - Timing after the tree, SS
     - setup -194.4 ps (-195.1 ns, 3,382), hold -73.6 ps
     - setup -156.1 ps (-130.7 ns, 3,507), hold -60.5 ps
   * - Timing after repair, SS
     - setup -57.6 ps (-7.2 ns, 422), hold +10.0 ps
     - setup -41.6 ps (-3.2 ns, 430), hold +10.0 ps
   * - Hold after repair, FF
     - +9.9 ps
     - +9.7 ps
   * - Hold buffers
     - 3,646
     - 3,538
   * - Tree step, wall time and peak memory
     - 22 min 3 s, 3.64 GB (threads not in the log)
     - 39 min 0 s at 4 threads, 3.74 GB (repair 1,066 s against 521 s)

``make clock-report CLOCK_STAGE=4_cts`` fails on one macro lead in both
databases.

The balance removed the skew on the lanes' paths (71 paths at 27 to 82 ps
against them before, 31 at -10 to +3 ps after), but the framer's paths lost
the skew that had favoured them. The launch subtree ``clkbuf_4_7_0`` moved
from 460.9 to 492.1 ps, while its capture subtrees moved less:
``4_8_0`` from 455.9 to 475.7 ps, ``4_9_0`` from 442.8 to 464.6 ps and
``4_10_0`` from 471.8 to 474.9 ps. At the balance, ``clkbuf_3_3_0`` (which
holds ``4_7_0``) was the latest group and took one buffer, as did each
capture group. The taps then hung ``u_row_store/g_macro[0]`` on
``clknet_3_3_0_core_clk_regs``, 59 um away, which delayed ``4_7_0`` further.
Why ``4_10_0`` gained only 3 ps has not been traced. The framer's
paths now have 9 to 18 ps against them into ``4_10_0`` (117), 18 to 24 ps
into ``4_8_0`` (60) and 23 to 31 ps into ``4_9_0`` (12). The worst path is
still ``u_sched/row_burst_start`` into ``u_framer/carry_term[189]``, and 226
of the 429 failing paths fail by less than their skew. The balance aims
every group at one mean and knows nothing of the paths between them, so the
next step is to measure again after the taps and then give the framer's
capture subtrees their delay deliberately, ahead of repair.

The balance stops at groups of up to 1,000 registers and at steps of about
18 ps, so the spread inside a group (up to 21 ps in ``clkbuf_4_12_0``) and
half a step stay.

One gate came out late. The macro taps, which run after the balance, hung
``u_row_store/g_macro[1]`` on the gates' leaf net ``clknet_leaf_4_core_clk``,
86.6 um away. That net then drove its first balance buffer in front of
``u_sched/g_channel[27]`` 13 ps later and at 66 ps of slew in place of 30,
and the weak buffer chain carried the difference, so that gate's registers
ended 37 ps after the register tree's mean. The taps should take only
register tree nets, or the balance should measure again after them.

Not tried or not checked
------------------------

No second run through repair was made. The figures are the tree step's own
estimate, so whether the balance holds after global route and extraction is
not known; R26 found the extracted tree 24 ps faster than the estimate on the
rx clock. The builder's options ``-distance_between_buffers``,
``-branching_point_buffers_distance``, sink clustering, ``-balance_levels``
and another tree buffer were not tried, because none of them moves a buffer
out of a rowless seam before the tree is balanced. Nor were the following
tried: the delay buffers of CTS-0033 taken out ahead of the balance (the
register tree would lose 41 ps of insertion), finer groups or a smaller
delay cell, or the balance run again after the macro taps. The rx_clk
window (42.3 ps at SS here, 57.8 ps routed in R26) is not changed by this
work.
