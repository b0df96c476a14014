Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each row gives a failing
case that they showed, its severity, the fix taken into the specification and
the test or run that covers it. Bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At the line rate, a lane takes a word every 2.76 cycles. With the
       striper filling lane queues with idles at eight words a cycle, a
       one-segment packet waits behind queued idles and reaches the port at
       edge 14 to 22. A metaframe word due on arrival adds four cycles even
       with every lane ready (edge 15).
     - high
     - The path to the port is eight edges: the pick sees the write at edge
       1, the framer has two stages, the popcount sits in the scramble stage.
       The striper writes idle words only when a lane asks for one at the
       last edge that still feeds its line-rate reads, to the groups from the
       stripe position up to that lane, and places a row that opens a burst
       behind idle groups when a lane that asks lies beyond it. Few words
       then wait ahead of new data, and every lane read at the line rate
       presents a word at every ready. The limit is measured with every
       lane ready and the metaframe position swept, and at the line rate
       with one ready phase shared by every lane and with a phase for each
       lane, set while the lane stage is stopped, over many phase sets and
       packets of 1 to 64 bytes. A metaframe collision at the line rate is
       reported without a limit.
     - ``latency``, both measurements, printing the worse as
       ``idle_latency_cycles``; the steady-phase windows of ``linerate``
       and ``bubbles``, which fail on any bubble
   * - 2
     - With one record per row and the read two rows behind the write, rows
       two apart share a row-store macro and the read wins, so rows move at
       2/3 of a row a cycle (363 Gb/s); with interleaved channels near
       400 Gb/s.
     - high
     - One row-store entry holds the records of a row pair, in macro c[0].
       The even record waits in a per-channel register, so a stream uses the
       row store once every two rows, with a write queue and a read bypass.
     - ``workload`` with channel-interleaved segments (``peak_gbps`` at
       least 500); the Murphi pipeline model
   * - 3
     - Two-segment packets on channels 1, 2, 3 in turn, each queue at the
       same row index: the read of channel 1 row 0 and the write of channel 2
       row 0 meet on bank 0 every three cycles, a rate of 2/3, or 1/2 with
       one-segment packets.
     - high
     - Bank = (r + c) mod 8 with the address kept at {c, r[3]}.
     - ``review`` (channels in step); the Murphi pipeline model
   * - 4
     - A three-segment packet with ``seg_valid`` low for one cycle before the
       last segment: the framer has no row at one edge and the striper writes
       eight idles between data words 15 and 16, whose CRC24 covers
       themselves alone, so the receiver fails the first idle and the EOP
       word.
     - high
     - Only the framer makes control words that close a CRC24 span. When
       reads run dry inside a burst it closes the span with its own idle
       word. The striper pads only after a row that ends in a control word.
     - ``gaps`` and ``review``, with the receiver's CRC24 check of every
       control word; ``bursts`` with bursts of 3 to 15 rows among short ones
       and every lane ready, where the receiver also checks that an idle word
       that closes a span inside a burst shares its row with words of that
       span
   * - 5
     - The striper fills lanes 0 to 7 one cycle before lanes 8 to 15. A new
       metaframe length between those indices closes the metaframe at
       different words in the two halves, and every burst then fails CRC24.
     - high
     - The metaframe length and lane settings are taken only while the lane
       stage is disabled; BurstMax, BurstShort and BurstMin are sampled at
       each burst start.
     - ``regs`` and ``review`` (writes in mid-traffic, refused values)
   * - 6
     - The core raises acknowledge for a read and is reset 1 ns later. The
       pulse is shorter than a ``reg_clk`` period, so the host takes changing
       data, or misses it and sees the access done twice.
     - high
     - Read data is captured on the ``reg_clk`` side on the synchronized
       acknowledge; the port sees a synchronized core-in-reset level; a
       request open across a core reset completes exactly once, with the
       outcome stated in the interface document.
     - ``reset_core``, core reset in the acknowledge window for a read and a
       write
   * - 7
     - With BurstMax 1,024 and BurstMin 64, a 1,500-byte packet fills its
       queue with no end row and the scheduler waits for bytes that never
       arrive. With BurstMax 256, BurstMin 128 and a threshold of 12,
       ``seg_afull`` stops the channel at five rows, short of six.
     - high
     - BurstMax + BurstMin is at most 1,024 bytes, and the ``seg_afull``
       threshold may not rise before the queue holds BurstMax + BurstMin
       bytes. The registers refuse other values.
     - the Murphi message model with a packet longer than a queue; ``full``
       with 9,216-byte packets while ``seg_afull`` is obeyed; ``regs``
   * - 8
     - ``seg_valid`` and ``seg_ready`` are 1 and ``core_rst_n`` falls 300 ps
       before an edge. ``seg_ready`` clears only at that edge, so the switch
       core counts a segment that is never stored. ``lane_valid`` and
       ``reg_ack`` behave alike.
     - high
     - Replaced by the fix of row 21. The gate after the registers made
       the ports fall between edges, which the neighbours can sample
       differently. The ports now fall at an edge, at the latest the third
       after the reset, and both sides agree on every transfer before it. A
       segment taken in those edges is lost with the rest of the queues, as
       every queued segment is in a core reset.
     - ``reset_core``, ``reset_rx``, ``reset_reg`` with resets asserted
       mid-cycle; the four-state reset simulation
   * - 9
     - 80 mW of buffer macros in a 347 x 93.6 um band is 2.5 W/mm2. Scaled
       from a 1.6 W/mm2 case on this kit with point feeds 50 um apart (2.7%),
       the band reads about 4.2%.
     - high
     - Feed regions the size of the chip's pads, the widest and densest M8
       and M9 straps over the band, M5 and M6 macro-grid straps where needed.
       The drop is run at placement with the macro powers.
     - the drop run at placement, then the sign-off drop check
   * - 10
     - The 18 macros have about 4,300 inputs with 50 ps of hold at every
       corner. At about five buffers an input that is 21,500 buffers and
       1,570 um2, missing from the size and area figures.
     - medium
     - The macros' clock pins hang on the register tree with their clock
       early by the hold requirement; remaining hold delay goes once on each
       shared net before it fans out.
     - the first clock-tree run's hold report and buffer count, beside the
       synthesis count
   * - 11
     - BurstMax 256, BurstMin 64 and a 288-byte packet: the cut must be
       decided before row 3 is issued, but row 4's byte count comes from the
       row store only with row 4.
     - medium
     - The scheduler keeps each row's end flag and end word count in
       flip-flops and moves cuts by whole rows.
     - ``bursts``, packets of BurstMax plus 8 to 64 bytes at several BurstMin
       values
   * - 12
     - The segment bus has 559 pins, not 558.
     - low
     - The pin count was corrected.
     - the floorplan check of pin sides and counts
   * - 13
     - Found while the segment input was tested: with writes in acceptance
       order and the read winning every bank conflict, 32 backlogged
       channels write 8/9 of a row a cycle, about 484 Gb/s.
     - high
     - Three write-queue slots; each cycle the oldest row whose bank is not
       being read is written, rows of one channel stay in order, and a row
       for a full queue still blocks every row behind it.
     - ``workload`` (511 Gb/s); the Murphi pipeline model, which models the
       three slots
   * - 14
     - Found by the testbench: a remainder counted in words let the last
       burst of a 313-byte packet at BurstMax 256, BurstMin 128 carry 121
       bytes, under BurstMin.
     - high
     - The enhancement leaves the last m + 1 rows, decided on rows alone.
     - ``bursts`` against the reference model's cuts; the pipeline model
   * - 15
     - Second review: the write choice over three slots sits in the one-cycle
       loop from the grant register through the bank compare, the commit and
       the pick back to the grant. The placed design already missed by
       380 ps on that loop with in-order writes.
     - high
     - Each row now waits a cycle in a write register that drives the
       macros. The row is chosen against the bank of a read that may continue
       the open burst, and a write whose bank the grant reads is dropped and
       tried again, so the grant reaches the write enable and the commit
       through one compare of two registers. The pick still counts the
       commit of the same cycle. The idle-link latency rises by one cycle.
     - ``make place`` at commit c729ccb: WNS -4.3 ps, all in the framer;
       grant to commit 19.5 ps, write data into the bank 7 macros 272.6 ps,
       write-register input 34.1 ps. ``latency`` (12 cycles), ``workload``
       (506 Gb/s), the Murphi pipeline model (P11, P12)
   * - 16
     - Second review: a register request raised within about 60 ns after a
       core reset ends is answered with 0 and not forwarded, so a write of
       ``CONTROL`` then is lost.
     - medium
     - A request raised while the register side does not see the core
       ready is held, with ``reg_ack`` 0, and forwarded once the core-ready
       level rises. It then completes normally and takes effect.
     - ``reset_core``, with requests raised during a core reset and 20 ns
       and 60 ns after it, each read back
   * - 17
     - Second review: ``CONTROL.ENABLE`` cleared in traffic at a stripe
       phase other than 0 leaves older words in some lanes, and after the
       restart the first burst control word fails CRC24.
     - medium
     - The started burst is sent and closed, the striper completes the
       stripe with idle control words and each lane stops once its queue is
       empty. The next start begins at lane 0 with new metaframes.
     - ``regs``, ``ENABLE`` cleared six times in full traffic at several
       stripe phases, with the stop, the refused lane settings and the
       restart checked
   * - 18
     - Second review: the size record cited a run that did not exist, and 12
       lanes leave the block at about three times the planned instances.
     - low
     - ``runs/r06_twelve_lanes.rst`` records the 12-lane synthesis; the size
       stays open in ``signoff/pending``.
     - ``make synth``; the sign-off size check
   * - 19
     - Second review: every channel backlogged with 65-byte packets at
       ``BURST_SHORT`` 64 and every lane read at the line rate. The lane
       queues run low, and after a row that ends in a data word the striper
       may not add idle words, so lanes present bubbles while packets wait.
     - high
     - None needed. The framer sends a full row of eight words for every
       row read, so the stream supplies eight words a cycle against at most
       5.8 that 16 lanes take at the line rate, and the lane queues do not
       run low while rows are read.
     - ``linerate``, bubbles counted with 65-byte packets at ``BURST_SHORT``
       64 and 8-byte packets at ``BURST_SHORT`` 32; ``make bench16`` runs
       the same count at 16 lanes
   * - 20
     - Second review: ``BURST_SHORT`` 64 with channels 1 and 2 backlogged
       with 8-byte packets. Each burst carries one data word, so burst rule 4
       holds only if every gap is padded to seven words.
     - low
     - None needed. The framer adds idle control words to make up the gap.
     - ``bursts``, with every gap counted against the minimum; a bench
       self-check shows the rule-4 check a gap of six words
   * - 21
     - Second review: the reset gate after the port registers (row 8) lets
       ``seg_ready``, ``lane_valid`` and ``reg_ack`` change between clock
       edges.
     - medium
     - The ports come straight from flip-flops that change only at a rising
       edge of their own clock. Each reset is captured asynchronously and
       passes a two-flop synchronizer, and the ports are 0 from the third
       edge after the reset falls. A segment taken before then is lost with
       the queues, and a lane word presented before then is a valid word.
     - ``reset_core``, ``reset_rx``, ``reset_reg``, with resets asserted
       mid-cycle in traffic and the time of every port change compared with
       the last rising edge of its clock
   * - 22
     - Second review: a write is open and the core has acknowledged it when
       ``core_rst_n`` pulses low for 4 ns between two ``reg_clk`` edges. The
       register side can miss the pulse, or forward the request again after
       it, so the write runs twice.
     - medium
     - The core-ready level stays low until the register side has seen it
       and the old request has fallen, so a reset of any width is seen and
       the open request completes once with ``reg_rdata`` 0. A request
       raised later is held until the core is ready and then completes
       normally.
     - ``reset_core``, with the pulse swept over the periods before
       ``reg_ack`` and the register read back at its reset value
