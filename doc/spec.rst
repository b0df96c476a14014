ILTX specification
==================

ILTX is the transmit half of an Interlaken port of 12 to 16 lanes. It takes 512-bit
packet segments from the switch core, queues them per channel in an SRAM
buffer, and schedules bursts round-robin over the channels that hold data and
are XON in the flow-control calendar. The framer packs the bursts into
eight-word rows with burst and idle control words and CRC24. The lane stage
stripes the words over the lanes, adds the metaframe words, scrambles and
encodes 64b/67b. The block also carries the receive block's 576-bit bus from
the south edge to the north edge through two register stages on the rx clock.

The protocol terms follow the Interlaken Protocol Definition, Revision 1.2
(section 5, the protocol layer, and section 6, the framing layer). Where this
document fixes a choice that the protocol leaves open, this document holds.

The block is written with the parameter ``LANES`` (12 to 16). The built value
is 12, chosen after the first synthesis because it comes nearest the planned
size (``runs/r06_twelve_lanes.rst``). The figures in this document are for 12 lanes
unless they name ``LANES``.

The ports, registers and reset outcomes, as seen from outside the block, are
in the interface document (``doc/interface.rst``). This document covers what
happens inside.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Registers
   * - ``core_clk``
     - 941 ps (1.0625 GHz)
     - 10 ns
     - everything not listed below
   * - ``rx_clk``
     - 1.000 ns
     - 10 ns
     - both pass-through stages, the calendar register
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - the request and acknowledge side of the register port

The three clocks are mutually asynchronous. The block assumes that all three
run while any reset is asserted, because each reset acts only through
flip-flops on a clock, and the register port needs both ``reg_clk`` and
``core_clk`` to see a core or reg reset. A reset pulse that falls while its
clock is stopped is held by the capture flip-flop, and the table below then
counts from the first edge after the clock starts.

Each reset port (``core_rst_n``, ``rx_rst_n``, ``reg_rst_n``, active low) is
captured asynchronously by one flip-flop in the reset synchronizer of its
domain, so a pulse of any width is seen. ``reg_rst_n`` has a second reset
synchronizer on ``core_clk``, which keeps the core side of the register port
from issuing a request while it is asserted. The capture holds the reset until
two synchronizer stages have taken it, and only then does the reset reach any
other logic. Every other flip-flop resets synchronously or not at all,
because the ASAP7 scan flip-flop has no asynchronous reset.

Because of that hold, the capture flip-flop feeds itself as well as the first
stage. The sign-off crossing check does not accept such a loop in a reset
synchronizer, so the three reset ports are listed there as other crossings with
their reason, and the check does not verify their structure. The reset runs
of the testbench (``reset_core``, ``reset_rx``, ``reset_reg``, with the 4 ns
core reset sweep) cover them.

Each synchronizer gives two resets. The port reset clears the port registers
of its domain (``seg_ready`` and every ``lane_valid`` on ``core_clk``,
``reg_ack`` on ``reg_clk``), and the domain reset clears the rest. The port
reset asserts one edge before the domain reset and releases one edge after it,
so no port register changes while the logic behind it is in reset. No gate
stands between a port register and its port. The rx domain has no port
registers, and its calendar register takes the domain reset.

The table counts rising edges of the domain's own clock. Edge 1 is the first
edge after the reset port falls. Edge R is the first edge after the port
rises, or edge 3 if that is later, so a pulse narrower than a clock period
still resets the domain for two edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Reset synchronizer
     - Port registers
     - Rest of the domain
   * - 1
     - stage 1 takes the captured reset
     - run
     - runs
   * - 2
     - stage 2 asserts the port reset
     - run
     - runs
   * - 3
     - the delay stage asserts the domain reset
     - cleared
     - runs
   * - 4 to R + 2
     - capture released at R, stage 2 releases the domain reset at R + 2
     - held clear
     - reset
   * - R + 3
     - the delay stage releases the port reset
     - held clear
     - runs
   * - R + 4
     -
     - run, and can first be 1 after this edge
     - runs

A transfer that completes at an edge up to and including edge 3 is a normal
transfer: a segment accepted then is lost with the queues, and a lane word
taken then is a valid word. No transfer completes at edges 4 to R + 4, and
the first can complete at edge R + 5. The counts are exact in simulation. In
silicon a reset port that changes within the setup window of a clock edge
may be taken one edge later, as with any synchronizer.

In scan shift mode ``scan_en`` and ``test_mode`` are 1, every clock port
carries a 100 MHz shift clock, the synchronized resets are held released and
every clock gate is open. Each of the 24 chains holds flip-flops of one clock
only: chains 0 to 19 are on ``core_clk``, 20 to 22 on ``rx_clk`` and 23 on
``reg_clk``. Synchronizer and reset-synchronizer stages (every flip-flop
inside an ``iltx_sync`` or ``iltx_reset_sync`` instance) are on no chain.
``scan_en`` and ``test_mode`` are 0 in function mode.


Queues and scheduling
---------------------

Queue c is a ring of 16 rows. Row r of channel c lives in bank
``(r[2:0] + c[2:0]) mod 8`` at address ``{c, r[3]}`` of a buffer made of
eight banks, each two 64x256 macros (bits 255:0 and 511:256). A side store of
two 256x32 macros keeps each row's record: start flag, end flag and byte count
(1 to 64). A row joins its channel's queue (becomes committed) at the edge at
which its buffer write completes.

Each row reaches the buffer through a write register. The segment input loads
it with the oldest row that may be written, choosing among rows whose bank
differs from that of a read that may continue the open burst. In the next
cycle the register writes the buffer and the row store, and the row is
committed. A read always goes ahead. When the first row of a new burst is read
from the same bank, or the row store has no room for the record, the write is
dropped and the row stays in the register for the next cycle.

A channel is eligible for a new burst when all of these hold:

* ``CONTROL.ENABLE`` is 1;
* its XON bit, synchronized into ``core_clk``, is 1;
* it has at least one committed row;
* the end of the packet at the head of the queue is among the committed rows,
  or the queue holds at least ``(BURST_MAX + BURST_MIN) / 64`` committed rows.

The scheduler grants the eligible channel that follows, in increasing channel
number with wrap-around, the channel of the last burst it started. After a
core reset the scheduler starts as if its last burst had been on channel 31.
A burst
then takes its rows from the head of the queue, one row a cycle while the
framer has room. The next burst may start in the cycle after the last row of
the previous one is issued. XON is sampled only when a burst starts, so an XOFF
inside a burst takes effect at the next burst of that channel.

Burst length. Let M be ``BURST_MAX / 64`` and m be ``BURST_MIN / 64``, both
sampled when the burst starts, and let n be the number of rows from the head
to the end of the head packet, where that end is committed. The burst takes:

* n rows, when the end is committed and n is at most M (the burst ends the
  packet);
* n - m - 1 rows, when the end is committed and n lies above M but not above
  M + m, so that the packet's last burst carries its last m + 1 rows, more
  than ``BURST_MIN`` bytes (the scheduling enhancement);
* M rows otherwise.

The scheduler knows each row's end flag and word count but not its byte
count. A remainder of m rows whose last row is partly empty would fall short
of ``BURST_MIN``, which is why the enhancement leaves m + 1 rows.

Cuts therefore fall on row boundaries, and the scheduler needs only each row's
end flag and word count, which it keeps in flip-flops. As a result every burst
satisfies these rules, which a receiver can check:

#. A burst carries at most ``BURST_MAX`` bytes.
#. A burst that does not end its packet carries a multiple of 64 bytes and at
   least ``BURST_MAX - BURST_MIN`` bytes.
#. The last burst of a packet longer than ``BURST_MAX`` carries at least
   ``BURST_MIN`` bytes.
#. Between two burst control words stand at least ``BURST_SHORT / 8 - 1``
   other words (data or idle control words).
#. Packets of one channel leave in the order their segments arrived, and a
   channel's bursts never interleave with its own other packets.

Rules 2 and 3 hold for the bursts of a packet that all start under one
setting of ``BURST_MAX`` and ``BURST_MIN``. A packet whose bursts start on
both sides of a write to either register may break them.

A queue whose head packet is longer than the queue cannot deadlock: with
``BURST_MAX + BURST_MIN`` at most 1,024 bytes, 16 committed rows always make
the channel eligible.


Word stream and control words
-----------------------------

The framer turns bursts into a stream of 64-bit words, eight per row, each
marked as data or control. Every burst begins with a burst control word. The
data words of a burst carry its bytes in order, byte 0 of a word in bits
63:56. The last word of a packet carries 1 to 8 valid bytes from bit 63 down.

Control word fields (Interlaken Protocol Definition, section 5.3.2):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value sent
   * - 63
     - control
     - 1
   * - 62
     - type
     - 1 for a burst control word, 0 for an idle control word
   * - 61
     - SOP
     - 1 when the burst that this word starts begins a packet
   * - 60:57
     - EOP_Format
     - ``0000`` no end of packet; ``1vvv`` end of packet, with vvv valid
       bytes in the word before (``000`` for 8)
   * - 56
     - reset calendar
     - 0
   * - 55:40
     - in-band flow control
     - all 1
   * - 39:32
     - channel
     - the burst's channel (0 in an idle control word)
   * - 31:24
     - multiple use
     - 0
   * - 23:0
     - CRC24
     - see below

Every control word, burst or idle, closes a CRC24 span: the data words since
the previous control word, followed by the control word itself with bits 23:0
taken as 0. The CRC24 uses the polynomial
``x^24 + x^21 + x^20 + x^17 + x^15 + x^11 + x^9 + x^8 + x^6 + x^5 + x + 1``
(``0x328B63`` without its top term). The register starts at all ones, takes
each word bit 63 first, and is inverted into bits 23:0. A span of a control
word alone therefore has a fixed CRC, so the idle control word with no end of
packet is the constant ``0x80FFFF00006639BC``.

EOP_Format and SOP describe the words around the control word: EOP_Format
closes the data words just before it, and SOP and channel describe the burst
that starts after a burst control word. A burst ends at the next burst control
word or at an end of packet. An idle control word inside a burst only closes a
CRC24 span, and the burst's data continues after it.
The framer places idle control words where it has no data for a row position:

* when the read stream runs dry inside a burst while words of the row are
  still to be sent, an idle control word closes the span (EOP_Format
  ``0000``) and the burst continues after it; with no word left over the
  framer sends nothing and the span stays open;
* when a burst ends and the next burst is not yet available, an idle control
  word closes it and carries its EOP_Format;
* after a short burst, idle control words fill the gap that ``BURST_SHORT``
  requires before the next burst control word.

Whenever the framer has words to send it sends a full row of eight, completing
it with idle control words. The striper adds constant idle control words only
after a row whose last word is a control word or before the first row after a
start, so no idle word it adds ever falls inside a CRC24 span. It adds them
in groups of ``gcd(4, LANES)`` lanes (four at 12 and 16 lanes), in stripe
order from the stripe position, and only when a lane asks for a word. A word
written into a lane queue at edge e is presented after edge e + 2, and two
reads at the line rate are at least five cycles apart, so a lane asks when
it holds no word, or holds one and took none at the last edge. That is the
last edge at which a word still reaches its reads in time. The striper then
gives idle words to every group from the stripe position up to the group of
that lane, up to a whole round of groups in one cycle. When a framer row
follows a control word and a lane that asks lies beyond the row's groups,
the striper places idle groups ahead of the row so that the row reaches that
lane, and a row that ends a burst can be followed by idle groups in the same
cycle. Each lane read at the line rate therefore gets every word before its
read, whatever the ready phases, and lanes that ask late hold no more words
ahead of new data than their reads require.
A framer row starts at a lane that is a multiple of the group size.
Where exactly idle control words fall is otherwise free, and a receiver must
accept any placement.


Striping and metaframe
----------------------

Word k of the stream, counted from the first word after the lane stage
starts, goes to lane ``k mod LANES``. Each lane sends a metaframe of
``METAFRAME_LENGTH`` words (L) over and over:

.. list-table::
   :header-rows: 1

   * - Position
     - Word
     - Scrambled
   * - 0
     - synchronization word ``0x78F678F678F678F6``
     - no
   * - 1
     - scrambler state word: bits 63:58 ``001010``, bits 57:0 the scrambler
       state at the start of this word
     - no
   * - 2
     - skip word ``0x1E1E1E1E1E1E1E1E``
     - yes
   * - 3 to L - 2
     - L - 4 payload words of the stream, in order
     - yes
   * - L - 1
     - diagnostic word: bits 63:58 ``011001``, 57:34 zero, 33 lane status
       (``DIAG_STATUS[1]``), 32 link status (``DIAG_STATUS[0]``), 31:0 CRC32
     - yes

All four metaframe words are control words (framing bits ``10``). Each lane
starts with position 0 when the lane stage starts. Because every lane
places the same number of payload words in each metaframe, lanes that have run
apart under their own ready are realigned by their synchronization words.

CRC32. The diagnostic word's CRC32 covers bits 63:0 of every word of its
metaframe, from the synchronization word to the diagnostic word, before
scrambling, with the scrambler state word's bits 57:0 and the diagnostic
word's bits 31:0 taken as 0. It uses the polynomial ``0x1EDC6F41``
(CRC-32C), starts at all ones, takes each word bit 63 first and is inverted.

Scrambler. Each lane has a 58-bit state S and the polynomial
``x^58 + x^39 + 1``. For each bit of a word, bit 63 first, the key bit is
``S[57] xor S[38]``; the scrambled bit is the payload bit xor the key bit, and
S shifts left by one with the key bit in S[0]. The state advances 64 steps on
every word, scrambled or not. Each time the lane stage starts, lane i starts
from ``0x2AAAAAAAAAAAAAA xor i``. A receiver
takes S from the scrambler state word, advances it 64 steps over that word and
descrambles from the next word on.

64b/67b encoding (Interlaken Protocol Definition, section 5.4). The word sent
is ``{invert, framing, payload}``: bits 65:64 are ``01`` for a data word and
``10`` for any control word, and bits 63:0 are the scrambled payload, inverted
when bit 66 is 1. The disparity of 67 bits is the number of ones minus the
number of zeros. The running disparity starts at 0 each time the lane stage
starts. Each word is first formed with bit 66 at 0; when its disparity and the
running disparity are both positive or both negative, bits 63:0 are inverted
and bit 66 set, which negates the word's disparity. The running disparity then
adds the disparity of the word sent, and never leaves the range -65 to +65.

Stopping and starting. The lane stage starts when ``CONTROL.ENABLE`` is set
while it is stopped, as after reset. The striper then begins at lane 0 and
every lane begins a new metaframe, with the scrambler, the running disparity
and the CRC32 at their start values. When ``ENABLE`` is cleared, the
scheduler starts no new burst from the cycle after the write, and the stage
drains:

#. The burst already started is sent in full and closed by its control
   word, and the framer completes the row with idle control words.
#. Once the framer holds no row and no read is on its way to it, the striper
   writes idle control words until the number of words since the start is a
   multiple of ``LANES``, so the stripe is whole.
#. Each lane sends its queued words and any metaframe word that it has
   already taken in, takes in a further metaframe word only ahead of a queued
   word, and then presents ``lane_valid`` 0.
#. When the stripe is whole and every lane has sent its last word, the stage
   has stopped and each lane returns to metaframe position 0.

The next start therefore finds the word order across lanes intact. A packet
whose later bursts were not yet granted continues with its next burst after
``ENABLE`` is set again. If ``ENABLE`` is set again before the stage has
stopped, the stage carries on without a restart, and the stream stays one
stream. A stop waits for every lane's ``lane_ready``, so a lane that the PCS
never reads keeps the stage from stopping.


Floorplan
---------

The core is a rectangle 1.6 wide to 1 tall, sized for 50% utilization of
cells and macros at RTL freeze. The frozen RTL synthesizes to 19,189 um² of
cells (Liberty area, 148,912 instances with the macros, commit d983aa1), and
the 18 macros take 25,600 um² by their LEF outlines (sixteen of 33.25 x 46.80
um and two of 8.36 x 42.00 um). The core therefore needs
(19,189 + 25,600) / 0.5 = 89,578 um², which at 1.6 to 1 on the 0.432 um and
2.16 um grids gives 378.86 x 237.60 um, and a die of 383.18 x 241.92 um with
2.16 um on each side for the pins.

The flow builds exactly this outline (``DIE_AREA`` and ``CORE_AREA`` in
``flow/config.mk``), and the macros, pins, power grid and feed points are
placed on it by query. Earlier runs, up to R18, used the 380.16 x 237.60 um
core of the first synthesis at 16 lanes (``runs/r01_first_synthesis.rst``).

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - Macro band, across the core, two macros (93.6 um) tall
     - four bank pairs side by side; in each pair the even bank is mirrored
       so that both pin edges face the shared channel, which holds the
       two-way read selects and write-data buffers; bits 255:0 of each bank
       south of bits 511:256
   * - North band, about 50 um
     - segment input register, write queue and write register under the
       segment pins, the
       scheduler and the two row-store macros to the west, registers,
       register port and calendar synchronizers at the west edge, stage B of
       the pass-through at the east end under the exit pins
   * - South band, about 93 um
     - lanes in index order above their pins, framer and striper centred
       above them, the read register and four-way select between the framer
       and the macro band, stage A of the pass-through at the east end

Pins. At 12 lanes the south edge carries 828 lane pins (lane i's 69 pins
together, in lane order from west to east) and the 576 pass-through entry
pins at the east end. The north edge carries the 559 segment pins and the 576
pass-through exit pins, which share the entry pins' x range so that the bus
runs straight across the die. The west edge carries the calendar, the
register port, the clocks, resets and scan ports. Signals route on M1 to M7;
the macros block M1 to M4, so the pass-through and the read and write buses
cross the macro band on M5 to M7.

Power. Rails run on M1 and M2 and the main mesh on M8 and M9, with lower
straps only where the vias need them and a macro grid joining each macro's M4
supply pins. The via stacks from M5 to M8 are held to a few rows of cuts, so
that M6 stays open for signals under the M8 straps, where the macros leave
no other horizontal layer. That costs drop: the placement estimate rose from
2.66% to 3.13% on VSS (``runs/r16_static_drop.rst``). The sixteen buffer macros draw 80 mW in the band (5 mW each at
full read rate, and 2 mW for each row-store macro), so the straps are widest
and densest over the band. The static drop limit is 3% of the supply on each
rail, computed with the block fed from pads on its M9 straps at the chip's
bump pitch: 16 um pads, each rail's on a 50 um grid from the core's
south-west corner, VSS offset by half a pitch in both directions, and every
pad whose centre lies on the core, VSS's top row 0.1 um inside its north
edge among them (40 pads for VDD, 35 for VSS; the positions are in the
integration notes, "Power").

Clocks. Each clock has its own tree. The macros' clock pins are taken off the
tree builder's macro tree and hung on the register tree with their clock
early by their 50 ps hold requirement, so that hold at about 4,300 macro
inputs is met by clock placement and not by buffers. A tap that misses its
lead by more than 10 ps at SS takes the feed that leaves it early and
BUFx2 delay buffers in front of it. The timing repair after the trees adds
hold buffers where that lead is not enough. The trees are built of SLVT
BUFx12. After the trees the scan chains are reordered, keeping their
members, so that the flip-flops of one clock subtree and one leaf follow
each other. A chain hop between two leaves has to make up their skew in
the data path, and in R18 every SI pin with a hold buffer lay on such a
hop (``runs/r20_outline_grid_chains.rst``). Registers on port
paths must reach their clock within 5% of the period of the registers' mean
arrival, because the port budgets count from that mean. Where the tree leaves
such registers earlier than 60% of that window, each leaf net that clocks
them gets one buffer in front of their clock pins before repair
(``runs/r14_supply_stacks.rst``). Where they arrive later than the window,
as the rx calendar at the west edge did in R23 (76.4 ps at SS, below a
branch that ran to the north-east corner and back), their leaf buffer is
fed from the tree net within 100 um that arrives early by the least, with
SLVT BUFx2 delay buffers in front of it until its registers reach the mean
(``runs/r23_first_full_route.rst``).


Latency
-------

Latency is counted in core cycles, from the edge that accepts a one-segment
packet on an idle link to the edge at which its first data word is presented
with ``lane_valid``, on an XON channel with no other traffic queued. The limit
is 13 cycles, in two measurements, and the figure is the worse of them:

* every ``lane_ready`` held at 1, with the packet's arrival swept over the
  metaframe so that the worst case meets the four metaframe words;
* ``lane_ready`` at the line rate, each lane with a ready phase of its own,
  every phase swept (one phase shared by every lane among them), with no
  metaframe word due in the window. A metaframe collision at this rate is
  reported but has no limit, because the four metaframe words alone take 11
  cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - segment accepted into the input register
   * - 1
     - write register loaded
   * - 2
     - buffer and row store written; the pick sees this write and registers
       the grant
   * - 3
     - macros sample the read address
   * - 4
     - read register (access, wire and eight-way select)
   * - 5
     - realignment rotate, control word inserted, CRC24 data terms
   * - 6
     - CRC24 closed into the control word
   * - 7
     - striper writes the lane queues
   * - 8
     - lane: metaframe select, scramble and popcount
   * - 9
     - lane: disparity, encode, presented at the port

With every lane ready, a metaframe collision brings the latency to 12. At the
line rate new data waits only for the words that a lane holds for its next
reads, so the stepped and random phase sets add up to four cycles to the
nine edges above.

The testbench's ``latency`` run takes 90 trials with every lane ready. At the
line rate, a phase moved earlier while a lane runs leaves that lane a word
behind the others (see "Lane port" in the ILTX interface document), so the
run sets per-lane phases only while the lane stage is stopped, lets the lanes
settle for 300 cycles and keeps the phases for every trial that follows. It
first takes 256 trials with one phase shared by every lane, moved for every
lane together. It then takes 96 sets of phases stepped by a stride for each
lane and 360 sets of random phases drawn from the run's seed, with 8 trials a
set, and 4 sets of 16 trials with fixed phases (lane i at 0.293 + 0.110 i of
its take period at the accepting edge), in which the idle gap of each trial is
chosen to meet those phases. The line-rate trials use 256-word metaframes, so
that some of them meet a metaframe word after a restart. The run reports the
worst as ``idle_latency_cycles`` and fails over 13. The worst is 13 cycles,
reached with random phases, at 12 lanes over seeds 1 to 3 and at 16 lanes at
seed 1 (bench ``latency`` at 6f3201a), and at both widths over seeds 1 to 6
on the RTL at 0c2b307, before idle words waited for an offered row.

The write register costs one cycle of this latency. It takes the grant out of
the path that carries write data across the macro band: the row to write is
chosen a cycle ahead, and the grant decides only whether the write goes
ahead.


Throughput
----------

The datapath moves one 64-byte row a cycle, eight words, or 544 Gb/s at
1.0625 GHz, against 309 Gb/s of line at 12 lanes (412 Gb/s at 16). With every lane ready and
all 32 channels backlogged, the payload rate is at least 500 Gb/s: a burst of
``BURST_MAX`` = 256 bytes costs 33 words for 32 of data.

The lanes do not run dry while rows are read. For every row read from the
buffer, the framer sends a full row of eight words, completed with idle
control words where it has no data. At one row read a cycle the stream therefore supplies
eight words a cycle, against 4.35 that 12 lanes take at the line rate (5.8 at
16 lanes), so the lane queues stay full and the striper waits for room. The
testbench's line-rate run (``linerate``) checks this with every channel
backlogged and every lane read at the line rate. It counts the cycles in which
a lane that has started is ready and presents no word, over 3,000 cycles of
65-byte packets at ``BURST_SHORT`` 64 and 2,000 cycles of 8-byte packets at
``BURST_SHORT`` 32, and fails on any. It then holds the link idle for windows
of 500 cycles at the line rate: four with each group's lanes read in step and
the groups at four phase settings, four with a random phase for each lane, and
two with lanes 4 and 5 ready two and one cycles before the others. A window
fails on any bubble, or on fewer words than the line rate allows less four
metaframe words and two words not yet destriped on each lane. Two windows of
1,000 cycles follow with a one-segment packet of 1 to 64 bytes every 30 to 70
cycles, and fail on any bubble. Each window is counted from 50 cycles after
its phases are set.

The run ends with 162 windows in which the phases never change. For each,
``CONTROL.ENABLE`` is cleared, the phases are set once the lane stage has
stopped, and ``ENABLE`` is set again. Counting starts 300 cycles later and
covers 500 cycles of idle link, where the word count also applies, and then
500 cycles with one-segment packets as above. The first twelve windows hold
every lane in one phase, groups of four in step at three settings, and a
12-lane case that showed a bubble on lane 9, with ``ENABLE`` set 0 to 7
cycles after its phases. The other 150 take a random phase for each lane.
These windows run at the exact line rate of 825 reads in 2,278 cycles and
fail on any bubble. Every one of them passes at 12 and 16 lanes, at the
default seed and at seeds 2 to 9 (bench ``linerate`` and ``bubbles`` on the
RTL at 60c5687). The earlier windows, which move the phases while the lanes
run after lanes were held not ready, can meet the lag that the lane queues
absorb (see "Lane port" in the ILTX interface document) at some other seeds.
``make bench16`` runs the packet
count and all the idle windows at 16 lanes.


Size
----

The first estimate of 50,000 instances left out the 512-bit datapath's
register stages, the split CRC terms and the lane queues, and was about
three times short. The planned size is therefore the size that the frozen
RTL synthesizes to at 12 lanes, about 150,000 instances, and the cell
ceiling of the limits is twice that, 300,000. The table gives the synthesized
netlist by unit (R18 synthesis of the frozen RTL with
``flow/scripts/synth_names.tcl``, commit fa62127). Its cells take 19,138 um²
of Liberty area, and the macros 25,008 um².

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
   * - Framer (``u_framer``)
     - 33,732
   * - Lanes (``g_lane``), 12 of 4,583 to 4,670
     - 55,344
   * - Scheduler (``u_sched``)
     - 25,399
   * - Segment input (``u_seg_in``)
     - 13,663
   * - Buffer (``u_buffer``), logic
     - 8,006
   * - Row store (``u_row_store``), logic
     - 5,201
   * - Striper (``u_striper``)
     - 2,947
   * - Pass-through (``u_rx_pass``)
     - 2,304
   * - Registers (``u_regs``)
     - 1,167
   * - Top level: register port, calendar input, reset synchronizers
     - 838
   * - Macros: sixteen 64x256 and two 256x32
     - 18
   * - Total
     - 148,619

The lanes, framer and scheduler hold 77% of the instances. The flow adds
the scan multiplexers' area, about 8,000 to 9,500 hold buffers, the clock
trees and the repair buffers: R17's final netlist held 166,680 instances
(``runs/r17_first_gds.rst``).


RTL freeze
----------

The RTL is frozen at commit d983aa1: the write register that takes the grant
out of the write path, the synchronized port resets, the held register
request and the ENABLE drain are its last functional changes. Later RTL
changes need a reason from a report, a review finding or a failing test, and
each is listed with that reason in ``runs/`` or ``doc/design_review.rst``.
