Units and their interfaces
==========================

The block is one level, ``iltx``, with one module a file. The top instantiates
the units below, and every output port but the tied ``scan_out`` comes
straight from a unit. This page gives the cycle-level contract between units.
Edge numbers are those of the latency table in the specification.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Does
   * - ``iltx_seg_in``
     - ``u_seg_in``
     - input register, protocol checks, write queue, write register, bank
       and address, buffer and row-store writes, queue commit, ``seg_afull``
   * - ``iltx_buffer``
     - ``u_buffer``
     - eight banks of two ``iltx_sram_64x256``, eight-way read select into the
       read register
   * - ``iltx_row_store``
     - ``u_row_store``
     - two ``iltx_sram_256x32``, even-row registers, row-store write queue,
       read bypass, record output register
   * - ``iltx_sched``
     - ``u_sched``
     - head and count per channel, end flag and word count per row,
       eligibility, round-robin, burst cutting, read issue, framer credits
   * - ``iltx_framer``
     - ``u_framer``
     - input buffer, realignment into eight-word rows, control words, CRC24
   * - ``iltx_striper``
     - ``u_striper``
     - word order across lanes, constant idle rows on demand, start and stop
       of the lane stage
   * - ``iltx_lane``
     - ``g_lane[i].u_lane``
     - lane queue, metaframe words, CRC32, scrambler, 64b/67b, output stage
   * - ``iltx_regs``
     - ``u_regs``
     - configuration, status and counters
   * - ``iltx_reg_port``
     - ``u_reg_port``
     - four-phase port and its crossings
   * - ``iltx_fc_in``
     - ``u_fc_in``
     - calendar register on ``rx_clk`` and per-bit synchronizers
   * - ``iltx_rx_pass``
     - ``u_rx_pass``
     - stage A and stage B of the pass-through
   * - ``iltx_sram_64x256``, ``iltx_sram_256x32``
     -
     - macro wrappers, instance ``u_macro``
   * - ``iltx_clock_gate``, ``iltx_sync``
     -
     - clock gate, two-stage synchronizer
   * - ``iltx_reset_sync``
     - ``u_core_reset_sync``, ``u_rx_reset_sync``, ``u_reg_reset_sync``,
       ``u_reg_core_reset_sync``
     - reset capture, two synchronizer stages, port and domain resets

Kit cells and macros appear only inside the wrappers. Every unit takes the
domain reset of its domain as ``rst_n`` and uses it synchronously. The units
that hold a port register also take the port reset of that domain, which
asserts one edge earlier and releases one edge later, and clear that register
with it:

.. list-table::
   :header-rows: 1

   * - Port register
     - Unit
     - Reset input
   * - ``seg_ready``
     - ``u_seg_in``
     - ``port_rst_n``, from ``u_core_reset_sync``
   * - ``lane_valid[i]`` (``out_valid``)
     - ``g_lane[i].u_lane``
     - ``port_rst_n``, from ``u_core_reset_sync``
   * - ``reg_ack``
     - ``u_reg_port``
     - ``reg_port_rst_n``, from ``u_reg_reset_sync``

The rx domain has no port register, so the port reset of
``u_rx_reset_sync`` is left open. ``u_reg_core_reset_sync`` takes ``reg_rst_n``
into ``core_clk``. Its domain reset stops ``u_reg_port`` from issuing a
request to ``u_regs``, and its port reset is left open.


Write side
----------

``u_seg_in`` accepts a segment at edge 0 into its input register. A row that
does not move into the write register at edge 1 moves into the write queue
(three entries). At every edge at which the write register is empty or
writes its row, it takes the oldest row in the queue or the input register
among the rows whose bank is not the bank of the scheduler's next read
(``rd_next_valid``, ``rd_next_bank``), whose channel has a free row in its
queue, that have no older row of their own channel still waiting and no older
row waiting for room in a full queue. Rows of one channel are therefore
written in acceptance order, a row of another channel can pass a row that
waits on a bank conflict, and a row for a full queue blocks every row behind
it, as the specification's segment bus requires. ``seg_ready`` is a register
that is 1 when the write queue can take one more segment after the current
edge.

The write register drives ``wr_bank``, ``wr_addr`` and ``wr_data`` straight
from its flip-flops. Its row is written when ``rec_ready`` is 1 and the
registered grant does not read its bank (``rd_valid`` and ``rd_bank``), and
otherwise stays for the next cycle. In the cycle of a write, ``wr_valid``,
``rec_valid`` and ``commit_valid`` are all 1 and the row is committed at the
edge that ends the cycle. These three signals depend on the grant only
through a compare of ``rd_bank`` with the write register's bank, so the
scheduler can add the committed row to its pick in the same cycle.

``u_seg_in`` owns the per-channel tail and allocated count. A row is
allocated at acceptance and freed when the scheduler issues its read
(``rd_valid`` with ``rd_channel``). ``commit_words`` is the row's number of
8-byte words, 1 to 8, and ``rec_bytes`` its byte count, 1 to 64.


Read side
---------

The scheduler's registered grant (``rd_valid``, ``rd_bank``, ``rd_addr``,
``rd_channel``, ``rd_row``), loaded at edge 2, drives the address of every
macro and the chip enable of one bank directly. The macros sample it at edge
3. At edge 4 the read register in ``u_buffer`` (``row_data``), the record
register in ``u_row_store`` (``row_start``, ``row_end``, ``row_bytes``) and
the tag register in ``u_sched`` (``row_valid``, ``row_channel``,
``row_words``, ``row_burst_start``, ``row_burst_end``) all hold the same row.
``row_valid`` is 1 for exactly one cycle per issued row.

``rd_next_valid`` is 1 while a framer credit is held and the open burst may
issue another row: in the cycle after a burst starts and while rows of it
remain. A grant that continues the burst then reads bank ``rd_next_bank``.
Both come from the burst registers through a gate or two, so
``rd_next_valid`` is also 1 after a one-row burst starts, which costs at most
a cycle's wait to a row in that bank. The first row of a new burst is known
only when it is granted.

``u_row_store`` reads a macro entry at most once for every two rows of a
stream. A record that is still in an even-row register or in the row-store
write queue is taken from there. A read and a write that meet on one macro,
buffer or row store, are resolved for the read, and the write waits.

The scheduler issues a read only while it holds a framer credit. It starts
with ``FRAMER_CREDITS`` (4) credits, spends one per issued row and gets one
back with each ``framer_credit`` pulse, which the framer gives when a row
leaves its input buffer. The framer's input buffer therefore never overflows
and needs no ready.


Framer to striper
-----------------

``frame_data`` carries eight words, word j in bits ``511 - 64 j`` down to
``448 - 64 j``, and ``frame_ctrl[7 - j]`` is 1 when word j is a control word.
Word 0 goes out first. A row moves at an edge with ``frame_valid`` and
``frame_ready`` both 1. ``frame_ready`` depends on registers only, never on
``frame_valid``, so the framer registers at edge 6 and the striper writes the
lane queues at edge 7.

``framer_idle`` is 1 when the framer holds no row in its input buffer,
stages 4 and 5 or its carry, has no burst open and no ended span left to
close, and no read is on its way: ``rd_valid`` from the scheduler is 0 in
this cycle and was 0 in the cycle before, and ``row_valid`` is 0. A span can
stay open only inside a burst, so no separate open-span state is needed. The
output is built from registers alone.


Striper to lanes
----------------

The striper writes at most one word a cycle into each lane queue
(``lane_wr_valid``, ``lane_wr_data``, ``lane_wr_ctrl``), and only into a lane
whose ``queue_count``, the number of words in its queue, is below
``LANE_QUEUE_DEPTH`` (4). A lane raises ``room`` while that holds, and
``need`` when it holds no word at all, or holds one and took none at the last
edge. Both come from flip-flops that the lane loads with its next
state, because the striper's path from them back to every lane's queue is the
longest in the block. A framer row goes to the two groups at the stripe position when
``frame_ready`` is 1. That register is set when every lane of those groups
will still have a free queue entry after the cycle's writes. Constant idle
control words are written only after a row that ended in a control word. They
go to every group from the stripe position up to the last group with a lane in
``need``, up to a whole round in one cycle, as long as every lane on the way
has ``room``. A row that follows a control word is moved behind such idle
groups when a lane in ``need`` lies beyond its own groups, and a row that ends
a burst can be followed by them. The write data of each lane is chosen for
every possible move from the registered stripe position, and the move, which
comes late from the lanes, picks last.

The striper also runs the lane stage. ``lane_run`` is 1 from the start of the
stage until it has stopped, and ``lane_drain`` is 1 from the cycle after
``CONTROL.ENABLE`` falls. While draining, the striper writes framer rows until
``framer_idle`` is 1, then idle rows, regardless of ``need``, until its stripe
phase is 0. A lane raises ``drained`` when it holds no word at all. The stage
stops (``lane_run`` falls) in a cycle with ``lane_drain``, ``framer_idle``,
stripe phase 0 and every ``drained`` at 1. ``lanes_stopped``, the inverse of
``lane_run``, lets ``u_regs`` take ``METAFRAME_LENGTH`` and ``DIAG_STATUS``
writes. ``CONTROL.ENABLE`` back at 1 ends the drain, and starts the stage
again if it had stopped.


Lane
----

``iltx_lane`` reads its queue at edge 8 into the metaframe, scramble and
popcount stage and registers the encoded word at edge 9 into the output stage,
which drives ``lane_data`` and ``lane_valid`` straight from its registers.
``lane_ready`` reaches only the output stage and the registered copies of
the lane's word count and room, which feed ``need`` and ``room``. Earlier
stages advance on registered state, and the output stage has room for the word that is in
flight when ``lane_ready`` falls. While ``lane_drain`` is 1 the lane loads a
word, metaframe or not, only when its queue holds one, so it falls silent
after its last queued word. While ``lane_run`` is 0 the lane holds its
metaframe position, scrambler, CRC32 and disparity at their start values,
with its clock gated after the first edge.


Register port
-------------

``u_reg_port`` passes four levels between ``reg_clk`` and ``core_clk``, each
through its own ``iltx_sync``. The synchronizers have no reset, so either
side sees the true levels from its first cycle after a reset.

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - Meaning
   * - ``req_level``
     - ``reg_clk``
     - a request is forwarded; ``hold_write``, ``hold_addr`` and
       ``hold_wdata`` are stable while it is 1
   * - ``ready_hold``
     - ``reg_clk``
     - 0 only while the register side sees ``core_ready`` low and forwards
       no request
   * - ``core_ack``
     - ``core_clk``
     - the request was executed; ``acc_rdata`` is stable while it is 1
   * - ``core_ready``
     - ``core_clk``
     - the core takes requests; cleared by the core domain reset

The core issues a request (``acc_valid`` for one cycle) when ``core_ready``
and the synchronized ``req_level`` are 1 and neither ``acc_valid`` nor
``core_ack`` is. ``core_ack`` rises one cycle later and falls when
``req_level`` is seen low. ``u_regs`` loads ``acc_rdata`` at the edge that
ends the ``acc_valid`` cycle, and never resets it. ``core_ready`` rises at
the first running core edge at which ``ready_hold`` and ``req_level`` are
both seen low. Because ``ready_hold`` is 0 only while ``req_level`` is 0, and
``req_level`` rises only after ``core_ready`` has been seen high, a request
forwarded before a core reset cannot reach the core after it.
