ILTX interface
==============

This document gives what is seen at the ports and registers of ILTX, fully
enough to verify the block from. Where two requests meet on one address or
resource, it states the outcome, or that the order is free. The specification
(``doc/spec.rst``) describes the queues, the word stream and the lane
encoding that these ports carry.


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``seg_valid``
     - in
     - 1
     - core
     - a segment is offered
   * - ``seg_ready``
     - out
     - 1
     - core
     - the block takes the offered segment at this edge
   * - ``seg_data``
     - in
     - 512
     - core
     - segment bytes, byte 0 in bits 511:504
   * - ``seg_channel``
     - in
     - 5
     - core
     - channel number, 0 to 31
   * - ``seg_start``
     - in
     - 1
     - core
     - first segment of a packet
   * - ``seg_end``
     - in
     - 1
     - core
     - last segment of a packet
   * - ``seg_empty``
     - in
     - 6
     - core
     - empty bytes at the end of a last segment, 0 to 63
   * - ``seg_afull``
     - out
     - 32
     - core
     - bit c: queue c is almost full
   * - ``lane_data``
     - out
     - LANES x 67
     - core
     - one 64b/67b word per lane, lane i in bits 67i+66 to 67i
   * - ``lane_valid``
     - out
     - LANES
     - core
     - lane i presents a word
   * - ``lane_ready``
     - in
     - LANES
     - core
     - the PCS takes lane i's word at this edge
   * - ``rxp_in_data``
     - in
     - 576
     - rx
     - pass-through entry, south edge
   * - ``rxp_out_data``
     - out
     - 576
     - rx
     - pass-through exit, north edge, two rx_clk edges later
   * - ``fc_valid``
     - in
     - 1
     - rx
     - load the calendar
   * - ``fc_xon``
     - in
     - 32
     - rx
     - bit c: channel c is XON
   * - ``reg_req``
     - in
     - 1
     - reg
     - request level
   * - ``reg_write``
     - in
     - 1
     - reg
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - reg
     - byte address, a multiple of 4
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan controls, 0 in function mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24 each
     -
     - scan chains

Port timing budgets at the block edge are 425 ps for the segment bus, 330 ps
for the lanes, 470 ps for the calendar, 400 ps at each end of the pass-through
and 4 ns for the register port.


Segment bus
-----------

A segment moves when ``seg_valid`` and ``seg_ready`` are both 1 at a
``core_clk`` edge. ``seg_ready`` comes from a register and never depends on
the segment offered. While ``seg_ready`` is 0 the switch core may change or
withdraw its offer. A segment holds 64 bytes of one packet on one channel,
byte 0 (the first on the wire) in ``seg_data[511:504]``. Every segment but the
last of a packet carries 64 bytes and has ``seg_empty`` 0. The last segment,
marked by ``seg_end``, carries ``64 - seg_empty`` bytes from byte 0 on. A
one-segment packet has both ``seg_start`` and ``seg_end``. Segments of
different channels may interleave freely. The contents of empty bytes are
carried into the packet's last data word and mean nothing.

Each accepted segment takes one row of its channel's queue. A queue holds 16
rows. A segment for a full queue is accepted, waits at the input and blocks the
bus, because the block keeps segments in order. ``seg_ready`` falls when the
write queue behind the input register cannot take one more segment. To avoid
blocking, the switch core should offer a segment for channel c only in a cycle
in which ``seg_afull[c]`` is 0, deciding on the flag as it is in that cycle. A
switch core that does so never has a segment wait for a full queue, at any
``AFULL_ROWS`` from 1 to 16.

``seg_afull[c]`` is 1 while queue c has fewer free rows than the register
``AFULL_ROWS``. A row is taken at the edge that accepts its segment and freed
at the edge at which the scheduler reads it, and the flag follows from the
cycle after that edge. A segment that proves to be a protocol error takes no
row, but can hold ``seg_afull[c]`` at 1 for the one cycle after the edge that
accepts it.

Protocol errors. A segment that breaks one of these rules is accepted, dropped
without taking a row, counted in ``ERROR_COUNT`` and sets
``STATUS.SEG_ERROR``:

* ``seg_start`` 0 on a channel with no open packet;
* ``seg_start`` 1 on a channel whose packet is still open (no ``seg_end`` yet);
* ``seg_empty`` not 0 on a segment without ``seg_end``.

A packet is open on a channel from its accepted start segment to its accepted
end segment. A dropped segment leaves the open state of its channel unchanged.


Lane port
---------

A lane word moves when ``lane_valid[i]`` and ``lane_ready[i]`` are 1 at an
edge. Each lane advances on its own ready. A presented word stays on
``lane_data[i]``, with ``lane_valid[i]`` 1, until it is taken.
``lane_valid[i]`` never depends on ``lane_ready[i]``, and a lane with nothing to send presents ``lane_valid[i]``
0 (a bubble) for as long as that lasts. Bubbles carry no word and take no
metaframe position. While the lane stage is stopped every ``lane_valid`` is 0.
It stops some cycles after ``CONTROL.ENABLE`` is cleared, once every lane has
sent its last word (see "Registers").

Lanes are meant to be read at the line rate, one word every 2.76 core cycles
(25.78125 Gb/s a lane against 67 bits at 1.0625 GHz). The stream supplies at
most eight words a cycle, so with every ``lane_ready`` held at 1 each of 12
lanes presents a word in two cycles of three while packets are queued. While the
link is idle, the block fills the lanes with idle control words. Every lane
read at the line rate presents a word at every ready, with packets or
without, whatever its ready phase and those of the other lanes.

A lane that takes fewer words than the others falls behind them, and stays
behind, because no lane is read faster than the line rate. That happens
when a lane is held not ready while the others run, and when a read comes
sooner than the line rate allows (a lane's ready phase moved earlier while
it runs), which can find no word. New data striped onto a lane that is
behind waits for the words it lags by, about three cycles each. The lane
queues absorb a lag of about five words. A lane that falls further behind
holds back the stripe, and the lanes ahead of it are read empty in turn
until every lane is back within that lag. The lanes line up again when the
lane stage is stopped and started (``CONTROL.ENABLE`` cleared until the
stage has stopped, then set).


Flow-control calendar
---------------------

The calendar register loads ``fc_xon`` at an ``rx_clk`` edge with
``fc_valid`` 1. Bit c at 1 means channel c is XON. Each bit crosses into
``core_clk`` through its own two-stage synchronizer, because each bit is an
independent level. A change is seen by the scheduler two to three core cycles
after the rx edge that loads it. An ``rx_rst_n`` reset clears the calendar to
all XOFF, so no new burst starts until the receive block loads a calendar
again. Bursts already started complete.


Pass-through
------------

``rxp_out_data`` is ``rxp_in_data`` delayed by two ``rx_clk`` edges, through
stage A at the south end and stage B at the north end. The stages have no
reset and pass data through an ``rx_rst_n`` reset.


Registers
---------

Addresses are byte addresses, a multiple of 4. Reads of an address not listed
return 0, and writes to it, or to a read-only register, are ignored. Every
access is acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x494C5458
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``: the scheduler starts bursts and the lane stage runs
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0
     - bit 0 ``SEG_ERROR``: a protocol error was seen; bit 1 ``REFUSED``: a
       write was refused. Write 1 to clear a bit.
   * - 0x010
     - ``BURST_MAX``
     - RW
     - 256
     - bytes, a multiple of 64, 128 to 960
   * - 0x014
     - ``BURST_SHORT``
     - RW
     - 32
     - bytes, a multiple of 8, 32 to 64
   * - 0x018
     - ``BURST_MIN``
     - RW
     - 64
     - bytes, a multiple of 64, 64 to ``BURST_MAX / 2``
   * - 0x01C
     - ``AFULL_ROWS``
     - RW
     - 2
     - free-row threshold of ``seg_afull``, 0 to 16 (0: never almost full)
   * - 0x020
     - ``METAFRAME_LENGTH``
     - RW
     - 2048
     - words a lane, 64 to 8191
   * - 0x024
     - ``DIAG_STATUS``
     - RW
     - 3
     - bit 1 lane status, bit 0 link status, sent in the diagnostic word
   * - 0x030
     - ``XON``
     - RO
     -
     - the synchronized calendar
   * - 0x034
     - ``AFULL``
     - RO
     -
     - ``seg_afull``
   * - 0x040
     - ``SEG_COUNT``
     - RO
     - 0
     - segments accepted, protocol errors included, wrapping
   * - 0x044
     - ``PACKET_COUNT``
     - RO
     - 0
     - packets sent (control words with an end of packet), wrapping
   * - 0x048
     - ``BURST_COUNT``
     - RO
     - 0
     - bursts sent (burst control words), wrapping
   * - 0x04C
     - ``ERROR_COUNT``
     - RO
     - 0
     - segments dropped for a protocol error, wrapping

Bits above the field of ``CONTROL`` and ``DIAG_STATUS`` are ignored on a
write and read 0.

Refused values. A write that would break one of these rules leaves the
register unchanged and sets ``STATUS.REFUSED``:

* ``BURST_MAX``, ``BURST_SHORT``, ``BURST_MIN``, ``AFULL_ROWS`` and
  ``METAFRAME_LENGTH`` outside their ranges above;
* ``BURST_MAX + BURST_MIN`` over 1,024, or ``BURST_MIN`` over
  ``BURST_MAX / 2``;
* ``AFULL_ROWS`` over ``17 - (BURST_MAX + BURST_MIN) / 64``, which would raise
  ``seg_afull`` before a queue holds ``BURST_MAX + BURST_MIN`` bytes and could
  stop a cut-through packet for good;
* ``METAFRAME_LENGTH`` and ``DIAG_STATUS`` while ``CONTROL.ENABLE`` is 1 or
  the lane stage has not yet stopped.

Points of effect. ``BURST_MAX`` and ``BURST_MIN`` are sampled by the scheduler
in the cycle before each burst's grant, the values that its eligibility used, and ``BURST_SHORT`` by the framer at each burst control
word. ``AFULL_ROWS`` acts from the cycle after the write. ``METAFRAME_LENGTH``
and ``DIAG_STATUS`` can change only while the lane stage is stopped.

You may clear ``CONTROL.ENABLE`` at any time, in traffic too. The scheduler
starts no new burst from the cycle after the write. The burst already started
is sent in full and closed by its control word, the striper completes the
stripe with idle control words, and each lane presents ``lane_valid`` 0 once
it has sent its last queued word and any metaframe word that it had already
taken in. The lane stage has stopped at the first core edge after the last
``lane_valid`` falls, so a write that you raise after that edge is taken. Segments
are still accepted and queued meanwhile. When you set ``ENABLE`` again, the
striper starts at lane 0 and every lane starts a new metaframe, so the word
order across lanes is intact, and a packet whose later bursts were not yet
granted continues with its next burst. If you set ``ENABLE`` again before the
lane stage has stopped, the stage runs on without a restart. The stop needs
every lane to be read, so to change ``METAFRAME_LENGTH`` or ``DIAG_STATUS``,
clear ``ENABLE``, keep the lanes read until every ``lane_valid`` has fallen,
and then write. A refused write sets ``STATUS.REFUSED``, so you can also
write and read ``STATUS`` until the write is taken.


Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The host drives
``reg_addr``, ``reg_write`` and ``reg_wdata``, raises ``reg_req`` and holds all
four steady until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid from
the rise of ``reg_ack`` until ``reg_req`` falls. The host then lowers
``reg_req``, and may raise the next request once ``reg_ack`` has fallen.
``reg_rdata`` is captured on the ``reg_clk`` side when the synchronized
acknowledge from the core arrives, so it never changes while ``reg_ack`` is 1.

Core reset. The register side learns of a core reset through ``core_ready``,
a level of the core domain that is cleared at core edge 4 of the reset (see
the specification's reset table) and reaches the register side through a
two-stage synchronizer. Let Q1 be the first ``reg_clk`` edge that takes
``core_ready`` low. ``core_ready`` stays low until the register side has seen
it low and has no request forwarded to the core, so a core reset of any
width is seen, and a request that was forwarded before the reset never
reaches the core after it.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - Completed (``reg_ack`` risen) at Q2 or earlier
     - A normal completion, with its read data. A write took effect, and the
       reset then returned the register to its reset value.
   * - Forwarded to the core at Q2 or earlier, which includes every
       ``reg_req`` sampled 1 at Q1 or earlier while the port is idle, and
       not yet completed
     - ``reg_ack`` rises at Q3 with ``reg_rdata`` 0, read or write. The
       request never reaches the core after the reset.
   * - ``reg_req`` first sampled 1 at Q2 or later, before the register side
       sees ``core_ready`` high again
     - Held with ``reg_ack`` 0, forwarded once ``core_ready`` is seen high,
       and then completed normally. A write takes effect.

``core_ready`` rises at the first core edge at which the core domain runs
(edge R + 3 of the core reset or later) and the register side is seen to
have taken it low with no request forwarded. The register side sees the rise
two ``reg_clk`` edges after the first edge that samples it. After a core
reset every register reads its reset value until a request raised after that
reset writes it.

A ``reg_rst_n`` reset clears ``reg_ack`` at ``reg_clk`` edge 3 and resets the
rest of the register side from edge 4. An acknowledge can still rise at edge
1 or 2 for a request whose ``reg_req`` is still 1, and then falls at edge 3.
A request that you drop before its acknowledge is abandoned, may or may not
have taken effect, and gets no acknowledge. A request that you keep up through
the reset and that has not completed by edge 2 is forwarded again after the
reset, so a write can take effect twice. After ``reg_rst_n`` rises, you may
raise a request once ``reg_ack`` is 0, and it completes normally, only later.
The core side of the port issues no request to the registers meanwhile, from
core edge 4 after ``reg_rst_n`` falls to core edge R + 2 after it rises,
counted on ``core_clk`` as in the specification's reset table.


Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - ``seg_ready`` and every ``lane_valid`` are cleared at core edge 3
       (see the specification's reset table), and the rest of the core
       domain is reset from edge 4. Every queue is emptied and its data lost,
       every register returns to its reset value (so ``CONTROL.ENABLE`` is
       0), and an open register request completes as in "Register port". A
       segment accepted or a lane word taken at edges 1 to 3 is a normal
       transfer, and the segment is lost with the queues. The pass-through
       and the calendar register run on.
   * - ``rx_rst_n``
     - The calendar clears to all XOFF at ``rx_clk`` edge 4. The pass-through
       stages keep passing data. The core domain runs on.
   * - ``reg_rst_n``
     - ``reg_ack`` is cleared at ``reg_clk`` edge 3, and an open request is
       abandoned as in "Register port". The core side of the register port
       issues no request while ``reg_rst_n`` is asserted, and the rest of the
       core domain runs on.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A segment for a full queue
     - It is accepted and waits in the write queue (three rows) until the
       scheduler reads a row of that queue. Every younger segment waits
       behind it, and ``seg_ready`` falls once the write queue cannot take
       one more. No segment is lost or reordered.
   * - A segment accepted in the cycle a read frees a row of its queue
     - The freed row counts for that segment.
   * - A buffer read and a buffer write on one bank in one cycle
     - The read goes ahead and the write waits. When the read continues a
       burst, its bank is known a cycle ahead, and a younger row of another
       channel whose bank is free may be written in its place. When the read
       is the first row of a new burst, the write waits one cycle and no
       other row is written in that cycle. Rows of one channel are always
       written in order. Seen at the ports only as a later ``seg_ready``.
   * - A row-store read and a record write on one macro in one cycle
     - The read goes ahead and the record waits in the row-store write queue
       (four entries). A read of a record still waiting is served from that
       queue or from the even-row register. If the queue fills, buffer writes
       stop until it drains.
   * - XOFF for a channel inside its burst
     - The burst completes. No new burst of that channel starts until its
       XON bit is seen again. A calendar change is seen two to three core
       cycles after the ``rx_clk`` edge that loads it.
   * - ``fc_valid`` while ``rx_rst_n`` is asserted
     - A load at ``rx_clk`` edges 1 to 3 after ``rx_rst_n`` falls is taken
       and cleared again at edge 4, and the scheduler may see it in between.
       A load at edges 4 to R + 2 is ignored. The calendar stays all XOFF
       until the first load after that.
   * - A write to ``BURST_MAX`` or ``BURST_MIN`` while traffic flows
     - Which bursts take the new value is free: each burst uses the value in
       the register in the cycle before its grant. A packet whose bursts
       straddle the write may break burst rules 2 and 3 of the
       specification.
   * - A write to ``BURST_SHORT`` while traffic flows
     - Each burst control word uses the value at the moment the framer
       emits it.
   * - A write to ``METAFRAME_LENGTH`` or ``DIAG_STATUS`` while
       ``CONTROL.ENABLE`` is 1 or the lane stage has not stopped
     - Refused, and ``STATUS.REFUSED`` is set.
   * - ``CONTROL.ENABLE`` cleared inside a burst, at any stripe phase
     - The burst completes, the stripe is completed with idle control words
       and the lanes stop after their last word. The next start begins at
       lane 0 with new metaframes.
   * - ``CONTROL.ENABLE`` set again before the lane stage has stopped
     - The stage runs on with no restart and no new metaframe. New bursts
       follow in the same stream.
   * - A write of 1 to a ``STATUS`` bit in the cycle of a new event for it
     - The event wins and the bit stays 1.
   * - A read of a counter in the cycle it counts
     - The read returns the value before that cycle's count.
   * - Two packets that end in one row of the word stream
     - ``PACKET_COUNT`` counts both, the second one cycle later.
   * - A register request open when the register side sees a core reset
     - Completes once, with ``reg_rdata`` 0; see "Register port".
   * - A register request raised while the register side sees the core in
       reset
     - Held until the core is seen ready, then completes normally and takes
       effect; see "Register port".
   * - A second core reset before the register side has seen the core ready
       after the first
     - The register side sees one reset. A request held across both is
       forwarded after the second and takes effect.
   * - A register request open when ``reg_rst_n`` asserts
     - Abandoned; see "Register port". The next request after the reset
       completes normally.
   * - A segment that breaks the protocol while its queue is full
     - Accepted and dropped at once; it takes no row and does not wait.
