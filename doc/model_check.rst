Model checking of the queue protocol
====================================

The queues, the scheduler and the read-write conflict rules of the buffer and
row store are checked in two Murphi models before the scheduler's RTL. Both
run in Rumur. ``iltx_messages.m`` follows the messages between the units, and
``iltx_pipeline.m`` follows the pipeline cycle by cycle. Run them with::

    make model

The target generates each verifier with four threads, compiles it with
``cc -O2 -mcx16`` and runs it under a 300 s limit. It fails on any error, on a
run out of time, and on a log without the verdict ``No error found``. Logs are
kept in ``build/model/``.


Scaled size
-----------

Both models are built at the smallest size at which requests meet on one
resource. The address rules keep their form and shrink with the queue.

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Pipeline model
     - Message model
   * - Channels
     - 32
     - 2
     - 2
   * - Rows a queue
     - 16
     - 4
     - 3
   * - Buffer bank of row r, channel c
     - ``(r[2:0] + c[2:0]) mod 8``
     - ``(r mod 2 + c mod 2) mod 2``
     - not modelled
   * - Buffer address
     - ``{c, r[3]}``
     - ``{c, r[1]}``
     - not modelled
   * - Row-store macros
     - 2, macro ``c[0]``
     - 1, shared by both channels
     - not modelled
   * - Write queue behind the input register
     - 3, rows of other channels may pass
     - 3, rows of other channels may pass
     - 2, in order
   * - Row-store write queue
     - 4
     - 2
     - not modelled
   * - Framer credits
     - 4
     - 2
     - 2
   * - BurstMax, BurstMin in rows
     - 2 to 15, 1 to 7
     - 2 or 3, 1
     - 2, 1
   * - seg_afull threshold
     - ``17 - (BurstMax + BurstMin) / 64`` at most
     - source ignores it
     - ``ROWS + 1 - (M + m)``, obeyed or ignored

With three rows a queue the message model holds BurstMax + BurstMin equal to
the queue, which is the case where a cut-through packet fills its queue before
it becomes eligible.

The pipeline model folds the ring position of an empty queue onto rows 0 and
1 at the end of each cycle: head, tail, the checker's next row, the even-row
register's pair and the channel's entries in the row-store write queue move
back by two rows. Rows two apart share their bank and differ only in their
address and record pair, so the folded state behaves exactly as the original.
The model asserts that a folded queue holds no row and no record. The fold
halves the states.


What each model covers
----------------------

The message model has a rule for each message and each unit's reaction:
accept, allocate, buffer write with record write, commit, grant, read issue
with release, framer input, framer output and credit. Each unit keeps its own
view of every row (the segment input's free, allocated or written; the
scheduler's absent, committed or granted; the buffer slot and the record,
empty or full). A message that arrives in a state that does not expect it is
an error, for example a buffer write into a full slot, a read of an empty
record, a release of a row that was never written, a commit of a row the
scheduler already holds, a row at the framer without a credit, or a credit
while the scheduler holds all of them. The links are one-place registers and
the units step in any order, so every delay of a message is covered. The
source either obeys ``seg_afull`` or ignores it, chosen at reset.

The pipeline model has one rule, a core cycle, with the offered segment, the
calendar and a framer credit pulse as its inputs. It holds the input register,
the write queue in age order with a count of rows still to be freed for each
waiting row, the write register, the buffer slots, the even-row registers, the
row-store write queue and macro, the kept odd record of each channel, the
scheduler's head, count and row flags, the burst state, the round-robin
pointer, the registered grant and the framer's input buffer. The stalls are
exactly these: a row is not taken into the write register while its bank is
that of a read that may continue a burst, while an older row of its channel
waits, while its queue has no free row or an older row waits for one, or while
the register keeps a row, and the register keeps its row while the grant reads
its bank or the row store cannot take a record. The bypasses are exactly
these: a row of another channel passes a row that waits for its bank, the pick
sees the commit of the same cycle, and a record is taken from the even-row
register, the row-store write queue or the kept odd record before the macro.

Both models check these four properties, except that only the pipeline model
checks the scheduler's row flags and the burst rules.

.. list-table::
   :header-rows: 1

   * - Property
     - Checks
   * - Ownership
     - no row or record is overwritten before its read; no write meets the
       read of its bank; no row is taken into an occupied write register; no
       read of a row that is not committed; no record read misses a write
       still on its way
   * - Data
     - the row read is the one written; its record and the scheduler's end
       flag and word count belong to it
   * - Order
     - rows commit and leave in queue order on each channel; bursts never
       interleave; the burst rules 1 to 3 of the specification
   * - Deadlock
     - from every state the block can drain every queue (liveness); no state
       stutters in place; the credits are conserved

Idle fields are undefined (an empty slot, a read record, the flags of a row
that is not committed, a link with no message), so states differ only in live
data. A payload carries its row index, end flag and a full-end-row flag in
place of data, and a read of an undefined field is an error in itself.


What the models leave out
-------------------------

The pipeline model was cut down to finish within five minutes. It leaves out:

* packets of more than one row on channel 1, and more than one row of
  channel 1 in the block at a time (channel 0 carries every packet length,
  including packets longer than the queue);
* a calendar with channel 1 XOFF, or both channels XOFF (channel 0 goes XOFF
  and XON at any cycle);
* the word count of end rows, which the burst length no longer uses;
* the tag pipeline between the macro sample and the framer, which is folded
  into the framer's input buffer;
* writes of ``BURST_MAX`` and ``BURST_MIN`` in traffic, and ``CONTROL.ENABLE``;
* protocol errors on the segment bus and resets.

The message model leaves out bank conflicts, the row-store structure and rows
passing each other in the write queue, and its channel 1 also carries one-row
packets only. The write register needs no change to it: the model already lets
any delay pass between a row's allocation and its buffer write. At full size
the block testbench covers the scheduler's part of these cases: ``bursts``
compares every burst cut with the reference model's, and ``xon`` and
``bursts`` check the round-robin order of burst starts.


Decisions
---------

These rules were fixed while the models were written. The specification must
state them.

#. A row's buffer write, record write and commit fall in one cycle, the
   cycle after the row enters the write register at the earliest. The row is
   committed at the edge that ends that cycle, and the pick in that cycle
   counts it. A read granted from that pick samples the macro one edge after
   the write. A write whose bank the grant reads in its cycle is dropped and
   the row stays in the write register, which takes no other row until it is
   written.
#. A row is released when its grant is seen (``rd_valid``), in the cycle in
   which the macros sample the read. A row that waits for that release enters
   the write register in the next cycle at the earliest and is written a cycle
   later, and a write that meets the read on its bank waits, so the release
   needs no further delay.
#. A segment for a full queue takes its row at acceptance and waits in the
   write queue with the number of rows its queue must still free, and every
   younger row waits too. A row of one channel never passes an older row of
   its own channel, so rows commit in queue order on each channel, while a
   row of another channel may pass a row that waits for its bank.
   ``seg_ready`` is 1 only when the three-entry write queue will hold one row
   or none, or two rows with no segment accepted in the current cycle.
#. The row store takes an even row's record from the even-row register, then
   the row-store write queue, then the macro, and an odd row's record from the
   kept odd record, then the write queue, then the macro. A read of an even
   row from a complete pair keeps the odd record for its channel, and the next
   read of that channel, which is always the odd row, takes it. Every read of
   the channel replaces or clears it.
#. The row-store write queue holds fewer entries than a channel has row pairs
   (4 against 8), so it never holds two entries of one pair and a lookup
   finds one at most. The pipeline model asserts this.
#. A new burst may start in the cycle after the previous burst's last row is
   issued, on any channel, the same one included. The scheduler registers the
   grant, the burst settings and the head packet's length at the burst start
   and works out the burst length in the next cycle.
#. ``BURST_MAX + BURST_MIN`` must not exceed the queue, and ``AFULL_ROWS`` must
   not exceed ``17 - (BURST_MAX + BURST_MIN) / 64``. One row more in either
   deadlocks a cut-through packet (variants P6 and M4 below).
#. Rules 2 and 3 of the burst rules hold for a packet whose bursts all start
   under one setting of ``BURST_MAX`` and ``BURST_MIN``. A write of either
   while a packet is partly sent can leave its last burst under the new
   ``BURST_MIN``.


Results
-------

Neither model found an error in the protocol as the specification and the
units now state it, with the burst length rule that leaves ``m + 1`` rows for
the last burst.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Covers reached
   * - ``iltx_messages.m``
     - 2,214,855
     - 9,395,046
     - 31 to 51 s
     - a packet longer than the queue
   * - ``iltx_pipeline.m``
     - 1,670,380
     - 9,512,140
     - 277 s
     - a staged write is dropped for the read of its bank; a row waits for
       the read of its bank; a row passes an older row that waits for its
       bank; enhancement cut; a row waits for its queue to free a row; a
       packet longer than the queue

Times are for four threads on a shared 15-core host, with placement and other
jobs running beside them (load average 18); the same model took 197 to 218 s
at a load of 10 before ``rd_next_valid`` was widened to the cycle after a
one-row burst starts. The pipeline model spends about 25 s exploring and the
rest proving the liveness property, which Rumur does on one thread. With two
rows of channel 1 in the block the pipeline model took 614 s, and with four
rows a queue the message model took 404 s, both before the write register.
Without the fold of empty queues the pipeline model with the write register
reached 3,263,548 states and took 384 s.


Broken variants
---------------

Each check was seen to fail on a scratch copy of a model with one rule broken.
P1 to P10 and M1 to M5 were run on the models before the write register, P11
and P12 on the current pipeline model.
In the pipeline model a step is one cycle, written as the segment offered
(``0m`` a row of an open packet on channel 0, ``0e`` or ``1e`` an end row,
``-`` none), with ``x`` where channel 0 is XOFF. M is BurstMax in rows.

.. list-table::
   :header-rows: 1

   * - Variant
     - Check that failed
     - Trace to the failure
   * - P1 a write ignores the read of its bank
     - the row read is the one written
     - M 2: 0m x, 1e x, 0m x, - x. Channel 1's row 0 is read while channel
       0's row 1, in the same bank, is written.
   * - P2 no record bypass
     - no record read misses its write
     - M 2: 0e x, -, - x. The one-row packet's record is still in the
       even-row register.
   * - P3 a row is committed as it enters the write queue
     - no read of a row that is not committed
     - M 2: 0m x, 1e x, 0m x, 0e x, 1e x, -, - x, -. A row is granted while
       it still waits in the write queue.
   * - P4 a row for a full queue is written at once
     - no row is overwritten before its read
     - M 2: 0e x, -, 0m x five times, - x. The fifth row of the open packet
       lands on row 1, which is still unread.
   * - P5 a row may pass an older row of its own channel
     - rows commit in queue order
     - M 2: 0e x, 0e x, 0m, 0e x, 0m, 0m, -, -.
   * - P6 BurstMax + BurstMin one row over the queue
     - deadlock (stuttering)
     - M 4: 0m x, 1e x, then 0m x six times, - x. The queue fills with an
       open packet that never becomes eligible, and the input blocks.
   * - P7 no scheduling enhancement
     - the last burst of a long packet carries BurstMin or more
     - M 2: 0m x, 0m x, 0e x, then - five times. The three-row packet is cut
       2 + 1 instead of 1 + 2.
   * - P8 the kept odd record is never cleared
     - the record read is the one written
     - M 2: 0m x, 0e x, -, -, 0e, 0e, -, -. Row 3 takes the record kept for
       row 1.
   * - P9 a continuing row is taken one past the head
     - rows of a channel leave in order
     - M 2: 0e x, -, 0m x, 0e x, -, -, -.
   * - P10 cut-through bursts one row over BurstMax
     - a burst carries at most BurstMax
     - M 2: 0m x, 1e x, - x, 0m x, 0m x, then - five times.
   * - P11 a staged write is not dropped for the read of its bank
     - no write meets the read of its bank
     - M 2: 0e x, 0m x, 0m x, -, - x. The one-row burst of channel 0 reads
       row 0 from bank 0 in the cycle that writes row 2, also in bank 0.
   * - P12 the write register takes a row while it keeps a dropped one
     - no row is taken into an occupied write register
     - M 2: 1e x, - x, - x, 0e x, 1e x, 0m, -. The read of channel 0's row 0
       drops the write of channel 1's row 1, both in bank 0, and channel 0's
       row 1 is taken in over it.


Testbench cases
---------------

Each trace above is a case that the block must pass. In segment-bus terms, at
full size:

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic
     - Expected
   * - P1
     - ``BURST_MAX`` 512, ``BURST_MIN`` 128, channel 2 XON, idle link. Eight
       segments of one packet on channel 2 back to back, the eighth with
       ``seg_end``, then at once the first segment of a second packet on
       channel 2. Row 0 is granted in the cycle after row 7 commits, and row
       8 (bank 2, like row 0) is written in that cycle.
     - both packets leave intact and in order
   * - P1 across channels
     - Channel 2 XOFF with two rows of an open packet queued (rows 0 and 1,
       banks 2 and 3). A one-segment packet on channel 1 (row 0, bank 1), then
       segments of channel 2 and one-segment packets of channel 1 in turn,
       with the XON edge of channel 2 swept over eight cycles, so that the read
       of channel 1 row r meets the write of channel 2 row r - 1.
     - every packet intact and in order on its channel; a channel 1 row may
       be written ahead of a channel 2 row that waits for its bank
   * - P2
     - One one-segment packet on an idle link, then one two-segment packet.
     - records taken from the even-row register and from the row-store write
       queue are the rows' own
   * - P3, P5
     - Channel 2 XOFF. Sixteen segments of one packet on channel 2, then two
       more on channel 2 and one on channel 4. XON on channel 2.
     - ``seg_ready`` falls, the channel 4 row waits behind the rows that
       wait for room, and the rows of each channel leave in arrival order
   * - P4, M1
     - Channel 2 XOFF. Seventeen segments of one open packet on channel 2, then
       XON. Repeat with the XON edge swept over eight cycles.
     - no row is lost or repeated; the seventeenth row is written after the
       read of row 0
   * - P6, M4
     - ``BURST_MAX`` 960 and ``BURST_MIN`` 64, then ``BURST_MAX`` 256,
       ``BURST_MIN`` 128 and ``AFULL_ROWS`` 11. A 9,216-byte packet on channel
       2, the source obeying ``seg_afull``. Writes of ``BURST_MAX`` 1,024 or
       of ``AFULL_ROWS`` 12 in the second setting.
     - the packets complete; the two writes are refused
   * - P7
     - ``BURST_MAX`` 256, ``BURST_MIN`` 64. On channel 2 a packet of five
       segments whose last carries 8 to 56 bytes, then 64 bytes.
     - bursts of 192 bytes and the rest with 8 to 56, and of 256 and 64 bytes
       with 64
   * - P8
     - On channel 2, a two-segment packet, two idle cycles, then two
       one-segment packets back to back, the first ending in 3 bytes and the
       second in 5.
     - the end control words carry 3 and 5 valid bytes
   * - M2
     - One one-segment packet on an idle link.
     - the latency run
   * - M3
     - Every ``lane_ready`` 0 for 200 cycles with traffic on all channels,
       then 1.
     - no row lost, at most four rows past the grant
   * - M5, P9
     - On channel 2, a one-segment packet, then a two-segment packet, at
       full rate.
     - packets in order


Round-robin order in the testbench
----------------------------------

The scheduler has no testbench of its own. The block testbench checks its
grant order at the lanes, from the channel in each burst control word. A
window holds every channel back (XOFF in the calendar, ``CONTROL.ENABLE`` at 0,
or a core reset), queues whole packets of at most 16 rows on a set of
channels, and then lets them go together. From the second burst on, each
burst must go to the next channel after that of the burst before it, in
increasing channel number with wrap-around, among the channels that still
have bytes queued. Behind ``CONTROL.ENABLE`` and a core reset the first burst
is checked too, against the last burst before the window or against channel
31, since one register bit makes every channel eligible at one edge. Behind
XON the first burst may go to any queued channel, because the calendar bits
cross into ``core_clk`` one by one.

``xon`` opens with six such windows (32 channels down to four, ``BURST_MAX``
128 to 960, one-row bursts and bursts cut before the end of their packet, a
channel granted again when it is the only one left), and the burst-table
windows of ``bursts`` are checked the same way. Channels that become eligible
or drop out inside a window are not covered, so a fault confined to the
commit of the same cycle joining the pick, or to XOFF inside a burst, can
pass. ``make sched-order-fault`` builds the testbench with a scheduler whose
round-robin pointer moves in every cycle without a new burst and passes only
when ``xon`` fails on the order alone.
