R27: four RTL mends and their layout from synthesis
===================================================

Four defects of the frozen RTL were found by driving the ports as the
interface allows. Each change below has a test that fails on the RTL of
f1f3594 and passes on the mended RTL. R27 is the layout of the mended RTL,
built with ``make flow-stages FLOW_THROUGH=grt FLOW_THREADS=8`` from an
empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Change
     - Failing test, before
     - After
     - Commits
   * - Striper: idle words to a group of four lanes, only once every lane
       of the group holds no word beyond the one it presents
       (``rtl/iltx_striper.sv``)
     - ``latency``: 3,000 line-rate trials, 14 cycles with one shared phase
       (9 of 1,495 over 13), 15 with a phase for each lane (43 of 1,493)
     - 10 cycles shared, 11 per lane, 9 with every lane ready;
       ``idle_latency_cycles`` 11
     - 641a086
   * - ``seg_afull`` counts a segment at the edge that accepts it
       (``rtl/iltx_seg_in.sv``)
     - ``full``: at ``AFULL_ROWS`` 1 the XOFF channel's seventeenth segment
       was accepted into a full queue and channel 1 sent 0 of 8 packets
     - 16 rows taken, 0 flag errors, 8 of 8 packets, on four channel pairs
     - 2b0207f
   * - No acknowledge for a request that the host drops, and a forward only
       while ``reg_req`` is 1 (``rtl/iltx_reg_port.sv``)
     - ``reset_reg``: an ID read raised after a 0.75 ns reg reset returned
       0x00000100, the abandoned BURST_MAX read's data
     - 24 narrow resets under a forwarded read, no acknowledge at edge 1 or
       2, every later read and write right
     - a6881ee
   * - ``reg_rst_n`` into ``core_clk`` through ``u_reg_core_reset_sync``,
       which stops the port's core side from issuing, and a reset for
       ``ready_hold`` (``rtl/iltx.sv``, ``rtl/iltx_reg_port.sv``)
     - ``make reset-xcheck``: unknown ``lane_valid`` and ``reg_ack`` in the
       three power-up orders that release ``core_rst_n`` first
     - all eight release orders pass on the mended synthesized netlist
     - 6c3a7f9, then the gate only in e5562ef

Striper
-------

At the line rate a lane takes a word every 2.76 cycles. The old striper
wrote a row of eight idle words when any one lane of the row needed a word.
The other lanes took a word that they did not need, and a lane that ran dry
meanwhile was read one word fewer than the others. Because the stripe gives
every lane one word a revolution, that lane then held one word more than
the others for as long as the link stayed idle, and new data waited behind
three idle words. A trace of one 14-cycle trial with a shared phase showed
lanes 7 and 9 holding three and four words where lane 10 held one.

Three rules were tried in a probe of 600 trials (per-lane random phases,
shared phases, METAFRAME_LENGTH 2048, packets of 1 to 64 bytes):

.. list-table::
   :header-rows: 1

   * - Idle rule
     - Worst latency
     - Trials at 14
     - Idle-link bubbles
   * - rows of eight, any lane needing (frozen RTL)
     - 14
     - 10 of 598
     - not counted
   * - groups of four up to the last group with a lane needing, within
       the next eight lanes
     - 14
     - 2 to 4 of 600
     - not counted
   * - the same, counting needing lanes beyond the next eight
     - 14
     - 7 to 13 of 600
     - 424 to 455
   * - groups of four whose lanes all need (the mend)
     - 11
     - 0
     - 3,738 to 3,757

Groups of one lane gave 14 as well. The mend is the only rule that never
gives a lane a word beyond the one it presents, so the specification's
claim on words ahead of new data holds by construction. Its cost is
bubbles on an idle link, where a lane read ahead of the others in its
group waits for them; the interface allows bubbles, and ``bubbles`` and
``make bench16`` (line rate with traffic) still count none.

Register port
-------------

The first power-up mend held the whole core side of the register port in
reset while ``reg_rst_n`` was asserted, so ``core_ready`` fell within four
core cycles of a reg reset, and the reg side takes a fall of ``core_ready``
for a core reset, which completes an open request with data 0. The change
to e5562ef was made on the reading that such a completion could reach the
host at reg edge 2. The ``reset_reg`` run's kept requests (3b84c4c) show
that it cannot at these clocks: the fall reaches the reg side at edge 2 at
the earliest, so the completion falls at edge 3, where the port reset
already holds ``reg_ack`` at 0. Both versions pass that run. The gate stays
because it leaves ``core_ready`` with one meaning, a core reset. The
synchronized ``reg_rst_n`` only gates ``issue``, and ``ready_hold``'s reset
lets ``core_ready`` resolve during the reg reset.

The power-up rule that this needs is in the integration notes: assert all
three resets before releasing any, and hold ``reg_rst_n`` for at least five
``reg_clk`` periods. A probe of the netlist with ``reg_rst_n`` held 25 ns
left the configuration unknown, and 35 ns or more did not.

Mutants
-------

The sign-off mutation check at df1f7e0, before the register port's gate
and the later bench checks (``--only lock,design,bench,mutants,
coverage``) passed with 93.3% of mutants caught (90.0% of control
mutants). Its survivors:

* 5: ``seg_afull``'s one-more-row compare inverted on channel 1 only, a
  channel that the ``full`` run used as the XON partner and did not watch.
  The ``full`` run now checks the flag of all 32 channels in every cycle
  as every queue fills from empty (90ad372), and catches it;
* 10: ``u_reg_core_reset_sync.sync_delayed`` stuck at 1, which opens the
  power-up gate. The bench starts every flip-flop from a value and cannot
  see it; ``make reset-xcheck-no-reg-gate`` shows the four-state check
  failing on a netlist with that gate held open;
* 100 and 103: the scheduler's ``tag_end_a`` and a lane's ``run_seen``,
  the survivors known before (``make mutant100-proof``,
  ``make mutant103-proof``).

On the final RTL and bench (6381f18) the check passed with 96.7% of
mutants caught (90.0% of control mutants) and survivors 10, 100 and 103
alone. Lines and branches are covered at 100%.

Layout
------

R27 started from synthesis, since the build folder was empty and every
RTL change feeds the netlist (stage times in ``runs/stages/r27.csv``).
The tree step took 1,505 s and global route 1,866 s at 8 threads, and the
detailed route 5,334 s at 14 threads (peak 46.1 GB).

.. code-block:: text

   Timing after repair, slow: setup WNS -27.3 ps, TNS -0.5 ns; hold WNS 10.1 ps, TNS 0.0 ns
   Port clocks after the late leaves: rx_clk 1184 registers at slow: 22.0 ps early, 29.2 ps late of the mean 352.2
   Timing after global route, slow: setup WNS -12.7 ps, TNS -0.0 ns; hold WNS 16.9 ps, TNS 0.0 ns
   Timing after global route, fast: setup WNS 209.1 ps, TNS 0.0 ns; hold WNS 9.6 ps, TNS 0.0 ns
   Timing after global route: 20 setup and 0 hold endpoints violated

Global route had no overflow. The detailed route left 52,259, 5,756 and
3,728 markers after its first three passes and one from the tenth to the
64th: M2 spacing between net ``u_buffer/bank_data[1707]`` and the
obstruction of ``u_buffer/g_bank[3].u_low`` at (155.615, 108.450) um, on
the macro edge where R26's one marker lay (``bank_data[1735]`` at
(155.615, 109.026) um). Two layouts with the same marker on one macro edge
point at that edge's pin access rather than at congestion. Timing of the
new paths (``seg_valid`` and ``seg_channel`` into ``seg_afull``,
``reg_req`` into ``reg_ack``) was not checked before the layout run.

Routed timing, and why R27 stopped before its ECO
-------------------------------------------------

The route ECO stage extracted the routed database and read it at both
corners before its repair (``route_eco.log``, eco stage key 2373e70ae8d5):

.. code-block:: text

   Timing routed, before the ECO, slow: setup WNS -57.5 ps, TNS -4.6 ns; hold WNS -3.9 ps, TNS -0.0 ns
   Timing routed, before the ECO, fast: setup WNS 213.4 ps, TNS 0.0 ns; hold WNS -9.3 ps, TNS -0.1 ns
   Timing routed, before the ECO: 339 setup and 40 hold endpoints violated

A probe of the 340 worst setup endpoints on that database, with the same
parasitics (``find_timing_paths``, one path an endpoint), grouped by start
and end:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
   * - ``u_sched/row_burst_start``
     - ``u_framer/carry_term``, ``u_framer/s4_data_term``
     - 109
     - -57.5
   * - ``u_framer/buffer_empty``
     - ``u_framer/s4_data_term``, ``u_framer/carry_term``
     - 131
     - -49.9
   * - ``u_framer/buffer_used``, ``carry_count``
     - ``u_framer/s4_word``
     - 11
     - -17.3
   * - ``u_buffer/read_bank``
     - ``u_buffer/row_data``
     - 7
     - -15.1
   * - ``u_seg_in/commit_channel``
     - scheduler channel state
     - 70
     - -13.4

Every endpoint worse than -17.3 ps lies behind the framer's rotate. Both
starts are late, wide selects: ``row_burst_start`` picks the rotate's
start through ``new_burst`` and ``data_start``, and ``buffer_empty``
picks the head row for all 512 bits; three rotate levels and the CRC term
trees follow. On the worst path the select's fanout ends in a BUFx24 on
81 loads (69.7 fF), whose far load takes 202 ps, most of it routed M2 and
M3 wire. The new input paths are not among the failing endpoints.

The clock report on the same database (``make clock-report
CLOCK_STAGE=5_2_route_routed``, with the ECO stage's extraction of that
database linked in as its parasitics) put the rx_clk port registers at most
32.2 ps from their mean at SS and 42.2 ps at FF (limit 50 ps), and the
core_clk port registers at 22.3 ps (limit 47 ps). The rx window that R26
failed at 57.8 ps is met before the ECO.

R26's ECO had read its own repair 48 ps too kindly on the framer's nets
and ended worse than it began (runs/r26_spread_chains.rst). With the
failing paths in one place, the ECO was stopped after 693 s, in its
repair, and the framer's rotate was rewritten so that the late selects
come last (R28, ``runs/r28_framer_rotate.rst``). R27 has no final
database and no sign-off run.
