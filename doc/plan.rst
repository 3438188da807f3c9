=====================================================
Consett-EOC pixel periphery: block specification
=====================================================

1. Design
=========

Consett-EOC is the digital periphery of a 2,048-pixel monolithic sensor for
high-rate fixed-target beam lines. It takes eight double-column record streams
from the matrix on its north edge, separates piled-up pulses, gives each pulse a
10-bit timestamp in 6.25 ns bins and a time over threshold (ToT), corrects
time-walk, joins charge-shared hits across group boundaries, and sends framed
32-bit words to the serializer in the notch at its southeast corner. Registers
are reached over AXI4-Lite on the west edge. The block is built in sky130hd and
closes at 80 MHz.

The design has two levels. The partition ``column_group`` holds one group's
history bank and pipeline. It is hardened once and placed eight times
(``u_group0`` to ``u_group7``, no parameter override), so every group has the
same latency by construction. The top level ``pixel_periphery`` holds the eight
partitions, the merge, the hit queues, the output arbiter, the formatter with
its output buffer, the link, the AXI4-Lite slave and the register bridge.

A record passes through the following units in order:

1. the group pipeline, which reads the pixel's history word, runs the pulse
   splitter and writes the word back (section 4 to section 6);
2. time-walk correction in the group (section 7);
3. the merge at the top, which joins hits across the seven group boundaries
   and, from release 1.2, discards the hits of masked groups (section 8);
4. one hit queue per group and a round-robin arbiter tree (section 10);
5. the formatter, which wraps the hits of each turn in a frame (section 11);
6. the output buffer and the link (section 12).

Every shared size is a parameter of ``periphery_pkg``. The main ones are
``TIMEWALK_DEPTH`` (time-walk table depth, 16 entries) and ``MERGE_SPAN``
(merge delay line, 8 cycles). The depth was set from the first synthesis
(section 18.1) and the span by the merge rule (section 8). Neither is
overridden on an instance.

2. Time base, windows and turns
===============================

A 10-bit bin counter at the top counts 6.25 ns bins, two per core cycle. Cycle 0
is the first cycle after the core reset ends, and cycle *c* covers bins 2\ *c*
and 2\ *c* + 1 (modulo 1,024). The time units are given in the following table.

=========  ===========  ===========  ============
Unit       Bins         Core cycles  Duration
=========  ===========  ===========  ============
bin        1            0.5          6.25 ns
window     8            4            50 ns
turn       1,024        512          6.4 us
=========  ===========  ===========  ============

The window index is ``bin[9:3]``, so a turn holds 128 windows. A 16-bit turn
counter counts turns since the core reset, turn 0 being the first.

The block drives ``col_window_start``, a registered output that is high in the
first cycle of every window (cycles 0, 4, 8 and so on). Its register resets high,
so the strobe is also high while the core is in reset. The matrix takes the first
cycle after the core reset ends as the start of window 0 and aligns its later
windows to the strobe with an offset of zero cycles, so the matrix's window *n* is
the block's window *n*. The strobe exists because records carry no time, and a
one-cycle difference between the two reset releases would otherwise stamp every
record sent in the first slot of a window one window early.

3. Column records
=================

Each group receives at most one record per cycle on ``col_valid`` and
``col_data[23:0]``, with no ready signal. The record fields are given in the
following table.

==============  ==========  ===================================================
Bits            Field       Meaning
==============  ==========  ===================================================
[7:0]           low         low-threshold bits of bins 0 to 7, bit 0 earliest
[15:8]          high        high-threshold bits of bins 0 to 7
[23:16]         pixel       ``{row[6:0], column}``, column 0 is the west column
==============  ==========  ===================================================

The record of window *n* is presented in one of the four cycles of window
*n* + 1, starting with the cycle in which ``col_window_start`` is high. A pixel
sends at most one record per window. It sends a record for every window in which
any of its bits is set, and one more, all zero, for the following window, so that
every pulse is closed by a record. The block takes the window of a record as the
window of its arrival cycle minus one, borrowing from the turn when that wraps.
Records that arrive during the core reset or the bank clear are discarded and not
counted.

4. Group pipeline
=================

The pipeline of one group is given in the following table. Cycle C0 is the cycle
in which the record is valid at the top's column port. The top passes column
inputs straight to the partition ports, with no register of its own.

=====  ===================  ====================================================
Cycle  Stage                Work
=====  ===================  ====================================================
C0     column port          record captured in the input register
C1     read issue           pixel address to bank port 1 (read only)
C2     bank read            read data after the falling edge, captured in the
                            read register
C3     state update         state in is the youngest forwarded state of the
                            same pixel, else the read register after the gap
                            rule, and the next state is registered
C4     write-back, closes   next state written through port 0, up to two
                            closes registered
C5     time-walk lookup     table entry registered for each lane
C6     correction           corrected hits registered at ``hit0_*``, ``hit1_*``
C7     merge                the top's merge registers the hits
=====  ===================  ====================================================

Record in to corrected hit at the merge therefore takes 7 core cycles in every
group, within the limit of 8 in the block requirements (Known risks).
``RECORDS_g`` counts a record at the end of its C1, and ``HITS_g`` and
``DROPPED_CLOSES_g`` count its closes at the end of C5.

A record of the same pixel that follows 1, 2 or 3 cycles behind another reads the
bank before the earlier write has landed. At a distance of 3 the read and the
write fall on the same edge, which the macro leaves undefined. The update stage
therefore keeps the last three next states with their pixel addresses, and the
youngest match replaces the read data. The loop from the next-state register
through the forwarding select and the update back to the register is one cycle.

The bank read in C2 rests on the macro's typical-only timing view, so its budget
is an estimate (section 18). If placed timing shows that the half cycle cannot
close, the read register moves one edge later. Latency then becomes 8 cycles,
still within the limit, and forwarding must cover distances 1 to 4.

The partition also carries the record's window to the hit. The top drives
``time_window`` and ``time_turn`` from registers aligned so that, in C0, they give
the record's window (the top's window minus one) and the low two bits of that
window's turn.

5. History word and gap rule
============================

Each group has one 256 x 32 history bank, one word per pixel. The word layout is
given in the following table.

=========  =====================================================================
Bits       Field
=========  =====================================================================
[7:0]      low bits of the pixel's last record
[15:8]     high bits of the last record
[25:16]    start bin of the open pulse
[26]       high threshold crossed since the open pulse opened
[27]       ToT saturated: the open pulse was closed at 255 bins and the rest of
           it is ignored
[31:28]    low 4 bits of the window index of the last record
=========  =====================================================================

A pulse is open at the end of a window when the stored low bit 7 is set.

The stored word counts only if bits [31:28] equal the low 4 bits of the record's
window minus one. Otherwise the pixel is taken as idle, with low bits, high bits
and flags all zero. An open pulse left behind by a missing zero record is then
discarded without a hit. Note that the check is 4 bits wide, so a pulse left
open by a missing zero record is wrongly continued if the pixel's next record
comes a multiple of 16 windows later. This needs a protocol violation by the
matrix and is not detected.

After the bank clear every word is zero.

6. Pulse splitter
=================

6.1 Rules
---------

The splitter walks the eight bins of a record of window *w* in order, bin
*b* = 8\ *w* + *i* for *i* = 0 to 7. The bin before bin 0 is the stored bit 7 of
the low and high bits, after the gap rule. In each bin the following rules
apply.

1. Low bit clear. An open, unsaturated pulse closes at *b* with
   ToT = (*b* - start) mod 1,024. A saturated pulse clears its saturated flag
   and emits nothing. The pulse is then closed and the high-crossed flag is
   cleared.
2. Low bit set, no pulse open. A pulse opens at *b* with start = *b*, its
   high-crossed flag equal to the high bit, and saturation clear.
3. Low bit set, pulse open and saturated. Nothing happens until the low bit
   falls.
4. Low bit set, pulse open and not saturated, high bit set, previous bin's high
   bit clear and high-crossed flag set. This is a re-crossing. The running pulse
   closes at *b* with ToT = *b* - start, and a new pulse opens at *b* with the
   high-crossed flag set.
5. Low bit set, pulse open and not saturated otherwise. A set high bit sets the
   high-crossed flag. Then, if (*b* - start) mod 1,024 = 255, the pulse closes
   with ToT 255 and its saturated flag is set. The saturation test follows the
   re-crossing test.

A high bit is seen only inside an open pulse. The first two closes of a record,
lowest bin first, go out on lane 0 and lane 1. Further closes are dropped and
counted (``DROPPED_CLOSES_g``). The next history word always follows from bin 7,
with the record's own low and high bits, the start and flags as left after bin 7,
and the low 4 bits of *w*.

Each hit carries the pixel, the start bin as its time, the ToT, the low 2 bits
of the closing window *w*, and a 2-bit turn tag. The tag is the turn of the
record's window, less one if the start bin is later than the record's bins (the
pulse opened in the previous turn).

6.2 Worked cases
----------------

The cases below are part of the specification and are checked by the
``splitter`` test. Windows are counted from the start of a turn, and the pixel is
idle before the first record listed.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Case
     - Records (window: low, high)
     - Hits (start, ToT)
   * - re-crossing
     - 10: 0xFC, 0x38; 11: 0xFF, 0x00; 12: 0x1F, 0x02; 13: zero
     - in window 12, (82, 15) on lane 0 and (97, 4) on lane 1
   * - first crossing
     - as above with window 10 high bits 0x00
     - in window 12, (82, 19)
   * - four closes
     - *w*: 0x55, 0x00
     - (8\ *w*, 1) and (8\ *w* + 2, 1), two closes dropped
   * - three closes
     - pulse open from bin *s*, then *w*: 0x49, 0x00
     - (*s*, 8\ *w* + 1 - *s*) and (8\ *w* + 3, 1), one close dropped
   * - saturation
     - low set from bin 10 to bin 1,109, across a turn edge
     - (10, 255) in window 33, nothing when the low bit falls in the next turn

In the first two cases the history word after window 11 is 0xB45200FF and
0xB05200FF. The two differ only in bit 26, which is why that bit exists.

7. Time-walk correction
=======================

Each group has a table of ``TIMEWALK_DEPTH`` entries of 8 bits. It follows the
ToT technique described in *Pixel Read-Out architectures for the NA62
GigaTracker* (TWEPP 2008), with the correlation held in a programmable table. The
table is built from flip-flop rows without reset, each row written through its
own clock gate. It has two lookup ports, one per lane, and one read-back port for
the register bridge.

The index is min(ToT, ``TIMEWALK_DEPTH`` - 1). The corrected time is
(start - entry) mod 1,024, and when start is less than the entry the turn tag
decrements by one, modulo 4. A table write presented on the ``cfg_`` ports in
cycle *t* takes effect at the end of cycle *t* + 1. A lookup (C5) in cycle *t* or
*t* + 1 gets the old entry, and a lookup from *t* + 2 on gets the new one.

The entries are unknown after power-up and must be written before hits are used.
A core reset keeps them.

8. Merge
========

Boundary *b* (0 to 6) lies between group *b* and group *b* + 1. Hits from column 1
of group *b* are its left side, and hits from column 0 of group *b* + 1 its right
side. Hits from column 0 of group 0 and column 1 of group 7 have no partner.

Every hit of both lanes of all eight groups passes a delay line of ``MERGE_SPAN``
(8) cycles after the merge's input register, so every hit leaves the merge after the
same fixed delay and each group's hits keep their order. A left hit and a right
hit are joined when all of the following hold:

* they are in the same row;
* their corrected times are within 2 bins, (*t*\ :sub:`1` - *t*\ :sub:`2`) mod
  1,024 in {0, 1, 2, 1022, 1023};
* their closing windows are equal or adjacent, (*w*\ :sub:`1` - *w*\ :sub:`2`)
  mod 4 in {0, 1, 3};
* neither is joined already.

Matching is done when a hit enters the delay line (age 0). A hit probes the
unjoined hits of the other side that entered in the previous ``MERGE_SPAN`` - 1
cycles (ages 1 to 7). A right hit also probes the left hits that enter in the
same cycle. In one cycle the probers are taken in the order left lane 0, left
lane 1, right lane 0, right lane 1. Each takes the matching candidate that
entered earliest (largest age), lane 0 before lane 1 at equal age, among the
candidates not taken by an earlier prober in that cycle. A new left hit that
itself matched a stored right hit in that cycle is not a candidate for the right
probers.

When a prober X matches a candidate Y, Y's entry becomes the joined hit and X is
removed. The joined hit keeps the earlier time of the two, which is the one whose
time *t* satisfies (*t*\ :sub:`other` - *t*) mod 1,024 in {1, 2}, or the left hit's
on equal times. It keeps that hit's group, pixel and turn tag, takes the larger
ToT, and is marked joined. It stays in Y's lane and goes to Y's group queue.

Records of one window arrive within the four cycles of the next, and both groups
have the same latency. Two hits with the same closing window therefore reach the
merge at most 3 cycles apart, and two hits of adjacent windows at most 7 cycles
apart. The span of 8 covers both, so these pairs are joined whatever the
matrix's slot order. As an example, row 40 has a hit in group 2 column 1 and one
in group 3 column 0, both starting at bin 83 and corrected by equal table
entries, with ToT 4 and 5. They close in bin 7 of window 10 and in bin 0 of
window 11, and are joined into one hit with the time of the group 2 hit,
group 2, pixel 81 and ToT 5.

The merge pairs hits by arrival through a fixed delay line of 8 cycles, and
this sets its range. The range is a choice of this design, not a condition of
the block requirements, which ask for every charge-shared pair within two bins
to be joined. Pairs whose closing windows are two or more apart are never
joined. Their halves arrive 5 or more cycles apart, so the span would reach
some of them by slot order, and the window rule excludes them all to keep the
result independent of the slot order. With equal corrections and equal times,
two halves close as far apart as their ToTs differ. A pair whose closing bins
are D bins apart is then always joined for D up to 8, joined for D from 9 to
15 only when the earlier closing bin's place in its window plus D is at most
15, and never joined for D of 16 or more. Joining every pair would need a
span of about 132 cycles, because a ToT difference of 254 bins closes up to 32
windows later and those records arrive up to 4 x 32 + 3 = 131 cycles apart.
The workload reports the joined fraction (section 19).

Release 1.2 adds the group mask register ``GROUP_MASK`` (port and register
interface, section 4.2), which switches noisy groups off at the merge input.
Both lane valids of group *g* are gated with the inverse of ``GROUP_MASK[g]``
ahead of the merge's input register and its input clock gates. A hit of a
masked group is therefore discarded as it is presented and never enters the
delay line. It is never a join candidate, never reaches a queue, a frame or the
link, and a discarded hit is not counted in ``JOINED_g``, ``QUEUE_DROPS_g``,
``STALE_g`` or ``LINK_WORDS``. Hits of the group presented up to the write's
access cycle go on as before and are counted as before, in the queue of the
hit they join included. The partition is unchanged and still processes the records of a
masked group, so its ``RECORDS_g``, ``HITS_g`` and ``DROPPED_CLOSES_g`` keep
counting. The first hit that a mask write applies to is given in section 13.

The mask acts only at the input. Hits already in the delay line when it changes
finish as before and are joined, absorbed or passed as they would have been. A
stored hit whose group becomes masked stays a candidate until it leaves the
line, so an unmasked prober can still join it, and the joined hit goes to the
stored hit's queue. A boundary hit whose partner is discarded passes alone, as
an unpaired hit.

In the example above, let group 3 be masked by a write whose access cycle
comes before the cycle in which the group 3 hit is presented. The group 3 hit
is discarded. The group 2 hit leaves the line unjoined after the same fixed
delay and reaches the link as an unjoined hit word of group 2, pixel 81 and
ToT 4, with its own time. ``JOINED_2`` counts no joined hit, while
``RECORDS_3`` and ``HITS_3`` still count the group 3 records and the close. If instead group 2 is
masked by a write whose access cycle is no earlier than the cycle in which the
group 2 hit is presented, the group 3 hit still joins it, and the joined hit
reaches the link through queue 2 as before.

With ``GROUP_MASK`` at 0 the block behaves exactly as release 1.1. Throughput,
the latency (7 cycles to the merge and 28 to the link, equal in every group)
and every other register are unchanged by the mask.

9. Turn tags and stale hits
===========================

A hit's 2-bit tag is the low two bits of the turn of its corrected time. With
*T* the current turn, a hit is stale when (*T*\ [1:0] - tag) mod 4 is 2 or more.
Stale hits are removed and counted in ``STALE_g``, the group being that of the
queue the hit belongs to. They are removed at the following points:

* at the queue input, as hits leave the merge;
* at the head of each queue and of each arbiter skid buffer, one per cycle, also
  while the path downstream is stalled;
* at the formatter input.

A stale entry behind a fresh head is removed when it reaches the head. Under
full load a queue is served once in 8 words, so an entry 8 deep reaches the
head within 56 cycles. While the link is stalled it waits until the entries
ahead of it leave or turn stale themselves, at the latest in the following
turn. A tag would need 2,048 cycles to wrap, so no stale hit can pass as
current, and no stale hit leaves the formatter. Words already in the output
buffer are not checked again, so after a stall of more than a turn a hit word
can reach the link after its tag has turned stale. Its frame places it in its
own turn.

10. Hit queues and arbiter
==========================

After the merge each group has a queue of 8 words in flip-flops, written by up to
two hits per cycle, lane 0 first. A hit that finds no room is dropped and counted
(``QUEUE_DROPS_g``). A stale hit at the queue input is removed before room is
counted, so it counts in ``STALE_g`` alone and not in ``QUEUE_DROPS_g``, also
when the queue is full.

The arbiter is an elastic valid/ready tree of 2:1 round-robin nodes. The first
level pairs queues (0, 1), (2, 3), (4, 5) and (6, 7), the second level joins
0 to 3 and 4 to 7, and the root joins the two halves. Each node is a two-entry
skid buffer. A skid stage between each half and the root keeps every wire hop
under 1.2 mm (section 18.2). The west half needs it for wire length and the east
half has one to match, so the tree is balanced and every group's hits take the
same number of cycles from the merge to the link. On an idle block a record
reaches the link as a hit word 28 core cycles after its C0, in every group
(``latency`` test). The root delivers one word per cycle, and with all queues
busy each queue is served once in every 8 words. The formatter holds the
arbiter off by dropping its ready at the root, and the skid buffers absorb the
words in flight.

11. Formatter and frames
========================

11.1 Frames
-----------

The frame of turn *k* is a header, the hits in arrival order, and a trailer. The
header of turn *k* is made at the start of turn *k*, and the trailer of turn *k* at
its end, together with the header of turn *k* + 1. The formatter writes one word
per cycle into the output buffer in this order: a waiting trailer, then a waiting
header, then hits. A frame takes two link slots, so a turn carries at most 510
hits.

The trailer and the next header wait in two registers outside the buffer while
the buffer is full. If a turn ends while they still wait, the waiting header's
turn number becomes the new turn and its skipped count increments. The waiting
trailer keeps describing the last frame whose header was written, so the link
carries trailer *k*, then header *k* + *m* with skipped = *m* - 1. No trailer is
made for a frame without a header. The formatter drops a stale hit at its input.

11.2 Word formats
-----------------

The three word types are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Word
     - Bits
     - Field
   * - hit
     - [31:30]
     - 2'b00, or 2'b01 when joined
   * -
     - [29:27]
     - group
   * -
     - [26:19]
     - pixel
   * -
     - [18]
     - turn parity (tag bit 0)
   * -
     - [17:8]
     - corrected time
   * -
     - [7:0]
     - ToT
   * - header
     - [31:30]
     - 2'b10
   * -
     - [29:24]
     - reserved, 0
   * -
     - [23:16]
     - skipped turns since the previous header, saturating at 255
   * -
     - [15:0]
     - turn number
   * - trailer
     - [31:30]
     - 2'b11
   * -
     - [29:16]
     - hit words in the frame
   * -
     - [15:0]
     - CRC

The turn parity lets the receiver place a hit whose corrected time fell into the
previous turn through queueing or correction.

11.3 CRC
--------

The CRC parameters are given in the following table. They are those of the
CRC-16 variant known as CRC-16/CMS, whose check value over the ASCII string
"123456789" is 0xAEE7.

================  =========================================================
Parameter         Value
================  =========================================================
polynomial        x\ :sup:`16` + x\ :sup:`15` + x\ :sup:`2` + 1 (0x8005)
initial value     0xFFFF, at each header
bit order         each word fed most significant bit first (bit 31 first)
reflection        none, in or out
final XOR         none
coverage          the header and hit words of the frame, not the trailer
================  =========================================================

Two frames are given below for the testbench. An empty frame of turn 0 is
0x80000000, 0xC000801B. A frame of turn 1 holding one hit of group 2, pixel 81,
time 83, ToT 5 and parity 0 is 0x80000001, 0x12885305, 0xC0018926.

12. Output buffer and link
==========================

The output buffer is a 512 x 32 FIFO in the 2 kB SRAM, written through port 0 and
read through port 1, with a small flip-flop prefetch so that ``hit_data`` can move
one word per cycle. While the link is stalled the buffer holds 516 words, 512 in
the SRAM and 4 in the prefetch and link registers. ``hit_valid`` is high while a
word is presented. The word moves when ``hit_valid`` and ``hit_ready`` are both
high at a rising edge, and the next word, if any, is presented in the following
cycle. A presented word stays on ``hit_data`` until it moves. The buffer is empty
after a core reset, and ``hit_valid`` is low during and after the reset until a
word is written.

13. Register access
===================

The AXI4-Lite slave runs on ``clk_reg`` with a 12-bit byte address and 32-bit
data. Every register lives in the core domain. The register side of the bridge
holds one request (address, write data, write flag) in registers. The core side
samples it on a registered enable timed for the synchronous crossing, performs it
as one core-cycle access and answers a fixed number of cycles later. The two
clocks rise together, so the crossing is timed as a synchronous path.

When the core is ready, ``axi_bvalid`` or ``axi_rvalid`` rises at the third
``clk_reg`` edge after the transfer is accepted, which is 6 core cycles, for every
register. The write address and write data may arrive in either order, and a
write whose two halves are accepted in different cycles counts from the later
one. The partitions see only the core-domain ``cfg_`` ports, with read data valid exactly
``CFG_READ_LATENCY`` (2) cycles after ``cfg_valid``.

Each transfer is performed in one core cycle, its access cycle A. The register
side launches the request at the ``clk_reg`` edge that accepts the transfer
(for a write, the edge that accepts its later half) and holds it for one
``clk_reg`` cycle. The core side performs it in the first core cycle of that
``clk_reg`` cycle, provided the core is ready, so cycle A is the core cycle that
begins at the accepting edge. The answer leaves the register file in cycle
A + 4, and ``axi_bvalid`` or ``axi_rvalid`` rises at the end of cycle A + 5.
A read accepted at the same edge as a
write is launched once the write has been answered, so its cycle A comes
8 core cycles after the write's. The same holds for a read accepted at the same
edge as one half of a write. A table write reaches the ``cfg_`` ports in
cycle A + 1 (section 7). A read of a partition counter (``RECORDS_g``,
``HITS_g`` or ``DROPPED_CLOSES_g``) reads it in cycle A + 2, so it returns the
value before that cycle's count. ``RECORDS_g`` then includes the records with
C0 up to A, and ``HITS_g`` and ``DROPPED_CLOSES_g`` the closes of the records
with C0 up to A - 4 (section 4).

A ``GROUP_MASK`` write is taken at the end of cycle A, and the register holds
the new value from cycle A + 1. A hit presented on a partition's ``hitL_*``
ports in cycle A + 1 or later, which enters the merge's input register at the
end of that cycle, is judged by the new value. A hit presented in cycle A or
earlier is judged by the old value. The hit of a record taken at the column
port in C0 is presented in C0 + 7 (section 4), so the new value applies to the
hits of records taken from cycle A - 6 on. Counted from the B response, the
first hit judged by the new value is presented in the core cycle that begins
5 core cycles before ``axi_bvalid`` rises.

The register map, the responses and the order of colliding requests are given
in the port and register interface, section 4.

14. Resets
==========

14.1 Structure
--------------

The ``rst_core_n`` and ``rst_reg_n`` pins are active low. In ``func`` both
assertion and release pass through a two-flop synchronizer (``reset_sync``) in
their own domain, so every flip-flop of a domain enters and leaves reset on one
clock edge. The synchronized reset drives the domain's asynchronous clear pins
and is timed by recovery and removal. A reset therefore needs its clock running,
and each pin must stay low for at least 4 ``clk_reg`` cycles (100 ns). In
``test_mode`` the synchronizer is bypassed.

From release 1.2 the ``GROUP_MASK`` flip-flops are the one exception to this
rule. They are in the core domain, but their clear pins take the synchronized
register reset, which is timed by recovery and removal against ``clk_core``
because the two clocks are synchronous.

The partitions take the core reset from one top register without a reset pin,
whose input is the synchronized core reset, so all eight release in the same
cycle, one core cycle after the top's own core logic. A test-mode select after
that register gives the partitions the
``rst_core_n`` pin in ``shift``, to avoid chain data shifting through the register
and clearing every partition chain.

14.2 Core reset alone
---------------------

A core reset returns all core state to reset. This includes the time base, the
turn counter, every counter, the merge, the queues, the arbiter and the
formatter. It empties the output buffer, holds ``hit_valid`` low and holds
``col_window_start`` high. After it ends, port 0 of each history bank clears its
256 words, one per cycle, counted from the partition's own release one cycle
after the top (section 14.1). In top cycles counted from the end of the core
reset, the clear runs to the end of cycle 256 and ``cfg_busy`` is high until the
end of cycle 256. Records presented during the reset or up to cycle 256 are
discarded and not counted, and records are accepted from cycle 257. The matrix
must therefore present no record that is to be processed before cycle 257, the
second slot of window 64. The time-walk tables keep their contents, and
``GROUP_MASK`` keeps its value, so a core reset that restarts data taking keeps
the masked groups masked.

The register domain keeps running. A transfer already accepted and not yet
performed is not performed and is answered with SLVERR (read data 0), with the
exceptions given in the port and register interface, section 4.4. A write
offered as the core enters reset, before the readies have fallen, is also
answered SLVERR and is not performed. A transfer that was in flight may already
have been performed, so a table entry or ``GROUP_MASK`` that it wrote holds
either the old or the new value.

14.3 Register reset alone
-------------------------

A register reset resets the AXI slave and the register side of the bridge, and
from release 1.2 it also clears ``GROUP_MASK``. Processing, counters and the
link carry on. The core ignores a request while the register domain is in
reset, and no response is given for a transfer that was outstanding when the
reset was asserted.

Assertion passes both synchronizer flops. When ``rst_reg_n`` is first sampled
low at a ``clk_reg`` edge, the synchronized reset asserts at the next
``clk_reg`` edge, 2 core cycles later. If the pin meets the setup time of the
first flop, this is less than 2 ``clk_reg`` cycles (50 ns) after the pin falls.
``GROUP_MASK`` is 0 from the core cycle that begins at the asserting edge, and
hits presented in that cycle or later are judged by the cleared mask. A
``GROUP_MASK`` write that the core performed before that edge is cleared with
it, and a transfer accepted at that edge or later is not performed, so
``GROUP_MASK`` reads 0 after every register reset until it is written again.

``GROUP_MASK`` is unknown after power-up until the first register reset. Both
resets are applied at power-up, as in release 1.1, after which it reads 0.

14.4 Ports during reset
-----------------------

``axi_awready``, ``axi_wready`` and ``axi_arready`` fall within 7 core cycles of
``rst_core_n`` falling and within 4 ``clk_reg`` cycles of ``rst_reg_n`` falling,
because each reset passes its synchronizer first. They stay low while either
domain is in reset and while the bank clear runs. No reset pin has a
combinational path to any output. Column records are discarded while the core is
in reset and during the clear, and ``hit_valid`` stays low while the core is in
reset. Time-walk table and ``GROUP_MASK`` writes are performed only in a cycle in
which neither domain is in reset.

15. Clocks, modes and scan
==========================

The clocks are given in the following table. Setup uncertainty is 3% of the
period and hold uncertainty 50 ps.

=============  =============  ============  ===================================
Clock          ``func``       ``shift``     Domain
=============  =============  ============  ===================================
``clk_core``   12.5 ns        50 ns         processing, registers, partitions
``clk_reg``    25 ns          50 ns         AXI4-Lite slave, bridge register
                                            side
=============  =============  ============  ===================================

Both come from the beam line's 40 MHz reference. ``clk_reg`` is ``clk_core``
divided by two at the source, with rising edges aligned, and the two are timed
as synchronous with no false path between them.

The modes are set by two pins, as given in the following table.

=========  ===========  =============  ========================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  ========================================
``func``   0            0              normal operation
``shift``  1            1              scan shift at 20 MHz
=========  ===========  =============  ========================================

At the top there is one tree per clock. The ``clk_core`` tree reaches each
partition's clock pin earlier by the partition's own insertion delay, so
partition and top registers see the edge together. The SRAM clock pins join the
register tree. The ``clk_reg`` tree is balanced to the ``clk_core`` latency at the
bridge.

Clock gates are the ``clock_gate`` wrapper around ``sky130_fd_sc_hd__sdlclkp_1``,
with ``scan_en`` on its test enable. The tester changes ``scan_en`` only at a
falling edge of the shift clock, so the top's flow constraints time it from its
pin over two ``func`` periods, the one multicycle path of the design. The scan
shift simulation asserts that protocol. The SRAMs have typical-only timing views. The
flow and the constraints derate them late by the kit's ss/tt cell delay ratio
(about 2.1, from ``dfxtp_1`` clock to output of 0.57 ns against 0.27 ns) and early
by its ff/tt ratio (about 0.62). This is stricter than the 10% required for such
views.

Scan chains run within one clock domain and hold at most about 600 flip-flops
each. Their ports are declared in the RTL at both levels and stitched by the
flow. The chain allocation is given in the following table.

==========  ====================  =============================================
Chains      Count                 Through
==========  ====================  =============================================
0 to 15     2 per group           group *g* on ``scan_in[2g+1:2g]``
16 to 33    18                    top, ``clk_core`` domain
34          1                     top, ``clk_reg`` domain
==========  ====================  =============================================

The synthesis gives 692 flip-flops per partition, about 350 on each of its two
chains, and 10,097 at the top, 75 of them in the ``clk_reg`` domain (section
18.1). Most of the core domain's 10,022 are in the merge's delay line and
boundaries (5,940) and in the queues (1,792). Keeping to 600 a chain needs 17
core chains, and 18 hold at most 557 each (17 of 557 and one of 553).

Release 1.2 adds nine flip-flops to the top's ``clk_core`` domain, the eight
``GROUP_MASK`` bits and the read-back select ``mask_pending``. They are clocked
by the register file's existing request clock gate (``u_registers.u_request_gate``,
enabled in the access cycle), with a hold multiplexer selecting the write, so
no clock gate or clock buffer is added. They are stitched into chain 33, after
``cfg_addr[3]``, which grows by 9 from 553 to 562 flip-flops, and the block
keeps its 35 chains. In ``shift`` the register
reset synchronizer is bypassed, so their clear pins follow the ``rst_reg_n``
pin, which the tester holds high while shifting.

16. Floorplan
=============

16.1 Outline
------------

The outline follows from the synthesized netlists of both levels, the nine SRAMs
and the starting utilization of 46%, taken as standard-cell and SRAM area over
the notched core. The partition pitch fixes the width at 8 x 508.76 um, so the
height is the free term. At synthesis with the merge at a span of 8 the top's
cells take 449,895 um\ :sup:`2`, the eight partitions' cells
213,315 um\ :sup:`2` and the SRAMs 1,810,239 um\ :sup:`2`,
2,473,449 um\ :sup:`2` in all. With a notch of a quarter of the width by half
the height, the core that holds this at 46% is 1,517.63 um high, taken as
1,517.76 um (558 rows, so that the notch is a whole 279), which gives 46.00%.
The outline is about 2.7:1. Its bounding box, which sign-off measures as
``die_area_um2``, is 6,177,405 um\ :sup:`2`.
The floorplan items are given in the following table, with the origin at the
southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Item
     - Size (um)
     - Place
   * - die outline
     - 4,070.08 x 1,517.76
     - 5,405,229 um\ :sup:`2` after the notch, 6,177,405 um\ :sup:`2` as a
       bounding box
   * - notch
     - 1,017.52 x 758.88
     - southeast corner, x from 3,052.56, no rows, wires or grid
   * - partitions
     - 8 of 505 x 600
     - north band, y from 900.32, pitch 508.76, group 0 west, under their column
       pins
   * - top channel
     - 4,070.08 x 141.44
     - y from 758.88 to 900.32, merge, queues and arbiter
   * - output buffer
     - 683.1 x 416.5, not turned
     - south part, east edge 20 um west of the notch, 21.76 um above the south
       edge
   * - register slave and bridge
     - 
     - south part, west end, by the AXI pins

The first outline was 1,379.04 um high with a notch of 680 um, which left an
81.6 um channel above the notch (48.9% utilization). Every wire to groups 6 and 7
and to the hit pins crosses that channel at the notch's northwest corner, 263
nets in run pp-r3, and global routing there was short of tracks. The outline
above gives the channel 141.44 um at the target utilization. The output buffer
has met3 pins on both short sides (``addr1[6:2]`` and ``csb1`` east,
``addr0[8:2]``, ``csb0``, ``web0`` and ``clk0`` west). The 20 um gap to the notch
keeps its east pins reachable, because no wire may enter the notch.

16.2 Partition
--------------

The history bank (479.78 x 397.5 um) is turned 90 degrees with ``dout1`` west, to
397.5 x 479.8 um. Its lower left corner is placed at (34.96, 73.44) um in the
505 x 600 um partition, which leaves room for the read register on the west and
the column input registers on the north. Turned, its pins fall on all four sides,
as given in the following table.

=======  ======================================================================
Side     History bank pins
=======  ======================================================================
west     ``dout1``, ``clk1``, ``addr1[0]``
north    ``addr1[3:1]``, ``csb1``
east     ``din0``, ``wmask0``, ``clk0``, ``addr0[0]``, ``addr1[7:4]``
south    ``addr0[7:1]``, ``csb0``, ``web0``
=======  ======================================================================

Every side gets a routing halo kept free of cells, 8 um wide on the east and west
sides and 6 um on the north and south. The read register
sits west of the bank by ``dout1``, the read-issue register at the bank's
northeast corner, and the write-back registers on its east side. The partition's
column pins are on its north edge, under the block's column pins, and every other
signal pin is on its south edge, facing the channel.

16.3 Pins
---------

The pin edges of the top are given in the following table.

==============================  ===============================================
Interface                       Edge
==============================  ===============================================
columns                         north, group 0 west, each group over its
                                partition
``col_window_start``            north, in the gap between groups 3 and 4
AXI4-Lite                       west, south half, by the register slave
clocks and resets               west, at the height of the channel
scan and mode pins              west, north half
hit link                        south-facing edge of the notch (y = 758.88),
                                above the serializer
==============================  ===============================================

The link registers sit just above the hit pins. The pin order on each edge is
given in the integration notes, section 2.

17. Power grid
==============

Standard-cell rails are met1, vertical straps met4 and horizontal straps met5.
Signals route on met1 to met4. The history bank's supply ring is on met4 with
obstructed ends, so it can be reached only by via4 from met5 directly above.
Turned, its ring segments run east to west, parallel to the met5 straps. The
partition's grid therefore goes up to met5, with one strap of each net laid
exactly over the ring segments on the bank's north and south faces (``vssd1``
outer, ``vccd1`` inner, 1.74 um wide and 1.66 um apart). The partition's supply
pins are its met5 straps.

All eight banks sit at the same height, so the top continues the partitions'
met5 straps through the gaps at the same positions and adds its own over the south
part. The top is fed at the block's edges, where the chip's ring meets the met5
straps: at the west edge, and at the east edge of the north band above the notch.

The north band's met5 straps carry the whole row's current, because the
partitions leave no other path. Each partition's straps are sized for that
current and fed from both ends. For a uniform load *I* on straps of total width
*W* and length *L* fed from both ends, the drop at the middle is *I* x *R* / 8,
where *R* = 0.0285 ohm/sq x *L* / *W* for met5. The row draws about 60 mA per
net (eight partitions of 13.45 mW). Half of the top's 1.5% (13.5 mV) is given
to the band, so with *L* = 4,070 um *W* must be at least 64 um per net. Seven
9 um straps and the 1.74 um strap over the bank ring give 66.5 um, for a drop
of 0.72% at the middle of the row.

The south part is fed from the west edge only, so its straps carry the top's
own logic (about 41 mW) up to 3 mm from the feed. They are 12 um wide at a
60 um pitch.

The static drop limit of 3% per rail is shared as 1.5% inside the block and
1.5% in the chip's grid. Inside the block the partition's and the top's drops
add, and each level is fed only where the chip or the top meets its straps.
IR analysis takes 6 mW per history bank and 4 mW for the output buffer.

18. Budgets
===========

18.1 Cells
----------

The cell estimate made before synthesis, at a depth of 32 and a span of 8, is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells
   * - partition: input, state pipeline with forwarding
     - 960
   * - partition: splitter, two lanes
     - 800
   * - partition: time-walk table, three read ports
     - 1,050
   * - partition: correction, outputs, counters, configuration
     - 790
   * - partition total, eight times
     - 3,600, 28,800
   * - top: merge with ``MERGE_SPAN`` delay line, hit queues, arbiter
     - 14,900
   * - top: formatter, CRC, output buffer control, link
     - 1,000
   * - top: AXI slave, bridge, registers, time base
     - 1,100
   * - total
     - about 45,800

The merge row was derived from an earlier 9,000-cell estimate with a 4-cycle
comparison of boundary hits. At a span of 8 the delay line holds 16 lanes for
8 cycles of 32 bits (valid, pixel, time, ToT, tag, window, joined), 4,096
flip-flops, and the comparisons add about 3,100 cells to the 3,400 of row and
time comparators.

The first synthesis (commit 64a406c) was run in Yosys on the flattened design
against the slow-corner Liberty with ``abc -D 12500``. The top was synthesized
with the partitions and SRAMs as black boxes, and at a span of 4 with the
balanced arbiter of section 10. Its totals are given in the following table.

=================  =======================  ========  ===========
Level              Setting                  Cells     Flip-flops
=================  =======================  ========  ===========
column_group       depth 32                 2,807     820
column_group       depth 16                 2,441     692
pixel_periphery    span 8                   47,704    10,675
pixel_periphery    span 4                   30,771    8,069
=================  =======================  ========  ===========

The top's cells by unit are given in the following table. The units add up to a
little more than the flattened totals.

===================================  ===========  ===========
Unit                                 Span 8       Span 4
===================================  ===========  ===========
merge boundaries                     21,315       10,493
merge delay line and exit            13,747       7,984
hit queues                           6,240        6,240
top registers                        4,339        4,339
arbiter                              1,278        1,278
formatter                            504          504
output buffer                        379          379
AXI slave                            221          221
time base                            120          120
bridge                               41           41
===================================  ===========  ===========

The top was first held to 1.5 times a locked limit of 22,200 cells, 33,300
cells, which kept the merge at a span of 4. Joining pairs that close in
adjacent windows needs a span of 8 (section 8), so the top's locked limit was
raised to 96,000 cells, twice a corrected estimate of 48,000. The merge was
then rebuilt leaner: the pixel and window are kept once per group and stage,
rows are compared once per stage, and an absorbed hit hands its ToT and low
time bits to its partner instead of a wide partner multiplexer at the exit.
Through the present flow the top takes the counts given in the following table
(run synth-r2). The other units are those of the first synthesis, whose
figures moved by a few percent with the flow's later synthesis script.

===================================  ===========  ===========  ===========
Unit                                 Span 4       Span 8,      Span 8,
                                                  first        rebuilt
===================================  ===========  ===========  ===========
merge boundaries                     11,060       22,995       18,459
merge delay line and exit            8,497        14,711       11,665
hit queues                           6,656        6,656        6,656
top registers                        4,211        4,211        4,211
arbiter                              2,896        2,896        2,896
flat total                           34,400       52,343       44,510
flip-flops                           8,069        10,661       10,097
===================================  ===========  ===========  ===========

With ``TIMEWALK_DEPTH`` at 16, the smallest accepted depth and the one nearest
the block requirements' estimate (Scope), the block comes to about
44,501 + 8 x 2,571 = 65,100 standard cells, against the estimate of 37,000. The
partition came out smaller than estimated. The excess is at the top, where the
merge's comparators and delay line and the hit queues are larger than planned,
because the estimate counted their storage and comparators but not the logic
around them. Each prober must pick the earliest candidate not taken by an
earlier prober, every delay-line entry can be rewritten as a joined hit, and
each queue is written by two lanes and checks for stale hits at its input and
head. The top's standard cells take 449,895 um\ :sup:`2`, which sets the
outline of section 16.1.

The group mask of release 1.2 is made as an ECO on the routed release 1.1 top,
and the partition is not touched. The patched synthesis differs from the
release synthesis in 9 flip-flops and the fan-in cones of 66 endpoints: the
eight mask flip-flops with their hold multiplexers and ``mask_pending``, the
address decode and the read-back multiplexer of ``top_data``, and one AND gate
on each of the 16 lane valids at the merge input. The ECO copies those cones,
298 gates, and sweeps the release gates that they replace, and the mask wires
take repeaters. The counts of the ECO run are in its run record. The flip-flops are placed in the register
block at the west end of the south part, by the AXI pins. Each mask bit runs east to the merge inputs of its group, up to
about 4 mm for group 7, with repeaters. That path has a full core cycle
(section 18.2) and changes only on a register write.

18.2 Timing
-----------

The tightest budgets at the slow corner (ss, 1.60 V, 100 C) are derived below.
Setup uncertainty is 0.375 ns on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Path
     - Derivation
     - Budget (ns)
   * - bank read, half cycle
     - 6.25 less 1.0 for ``dout1`` after the falling edge (0.48 ns typical x 2.1),
       0.375 uncertainty, and about 0.5 for setup of the read register and clock
       derates
     - about 4.4
   * - state loop
     - 12.5 less about 0.6 clock to output, 0.4 setup, 0.375 uncertainty and
       0.6 for 5% OCV
     - about 10.5
   * - column input, pin to register
     - 12.5 - 4.4 - 0.375
     - 7.7
   * - hit output and ``col_window_start``, register to pin
     - 12.5 - 5.0 - 0.375
     - 7.1
   * - ``hit_ready``, pin to register
     - 12.5 - 5.0 - 0.375
     - 7.1
   * - AXI4-Lite, in and out
     - 25 - 12.5 - 0.75
     - 11.75

The bank read budget rests on the macro's typical view and is an estimate.

The arbiter carries one word per stage per cycle. A stage has about 10.5 ns after
register overheads, as in the state loop. A ``buf_8`` at the slow corner driving
1.2 mm of met4 (about 0.09 pF to ground by the kit's LEF, taken as 0.18 pF with
coupling) takes about 0.5 ns, and the wire's 190 ohm adds under 0.02 ns. Limiting
every hop to 1.2 mm keeps the wire under about 1 ns, so the stage is set by the
round-robin grant and the skid-buffer select and not by placement. The first
level's hops are about 254 um and the second level's about 509 um. The hop from
the 0 to 3 node (x about 1,018 um) to the root at the notch's northwest corner
(x about 3,050 um) is about 2,030 um, so one skid stage at the boundary of groups
3 and 4 splits it into two hops of about 1,020 um. The 4 to 7 half is close to
the root and gets its stage only to keep the tree balanced.

18.3 Partition port budgets
---------------------------

The partition's port budgets follow from the top's, as given in the following
table. Delays are outside the partition, counted from the mean clock arrival at
the port registers, and the partition keeps the period less the delay and the
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 40 13 13

   * - Partition ports
     - Outside delay
     - Delay (ns)
     - Inside (ns)
   * - ``col_valid``, ``col_data``
     - top's 4.4, about 0.4 for the top's port buffer and under 100 um of wire,
       0.5 for the partition's registers seeing the edge before the top's mean,
       and 0.1 spare
     - 5.4
     - 6.7
   * - ``time_*``, ``cfg_*`` inputs, ``rst_core_n``
     - the top's register to the pin, up to about 4 mm from the bridge
     - 8.0
     - 4.1
   * - ``hit0_*``, ``hit1_*``, ``cfg_rdata``, ``cfg_busy``
     - the pin to the top's register, up to about 4 mm to the bridge
     - 8.0
     - 4.1
   * - ``scan_in``, ``scan_out`` (``shift``)
     - top's 10 plus up to about 4 mm from the west pins
     - 20.0
     - 28.5
   * - ``scan_in``, ``scan_out`` (``func``)
     - the same share of the cycle as in ``shift``
     - 5.0
     - 7.1

A top register up to about 4 mm away needs about 3.2 ns at the slow corner
(0.65 ns clock to output, 2.0 ns for 4 mm of repeated met4 and 0.5 ns of clock
arrival difference), and 8.0 ns leaves it room to spare. Every partition port but
the clock, reset and scan ports is registered next to its pin and needs under
1 ns of the 4.1 ns left inside. On ``rst_core_n`` the 4.1 ns cover the reset tree
and the recovery time. The split gives the long top-level wires most of the
cycle. The partition's constraints and sign-off configuration use these figures.

19. Throughput
==============

Throughput is one record per group per cycle in and one link word per cycle out.
The ``workload`` test offers every group a record in every cycle (distinct pixels
within a window, each active pixel sending its zero record in the next window,
many pulses), holds ``hit_ready`` high and runs for at least 4 turns. It prints
the figures given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Figure
     - Definition
     - Goal
   * - ``record_rate_pct``
     - 100 x (sum of ``RECORDS_g`` read at the end of the measurement window less
       the sum read at its start) / records offered in the window. The columns
       are idle for at least 8 cycles around each set of reads.
     - at least 100
   * - ``word_rate_pct``
     - 100 x link words moved / cycles with ``hit_ready`` high, from the start of
       turn 2 (cycle 1,024) to the end of the run
     - at least 100
   * - ``joined_pct``
     - 100 x joined hit words / hit words at the link, over the run
     - reported only

The word rate counts every cycle with ``hit_ready`` high once the block holds hit
words anywhere (queue, arbiter, formatter or buffer). The workload keeps every
queue busy after a start-up of two turns, so the count starts at turn 2. Frame
words count as link words. The measured figures are in the run record.

20. RTL freeze
==============

The RTL is frozen again with the merge at a span of 8. The first freeze
(commit 7353f27, runs cg-r4 and pp-r4) had ``MERGE_SPAN`` 4 and 31 scan chains.
The span was raised to 8 after the freeze, so that pairs closing in adjacent
windows are joined (section 8, and case R2-5 of the design review), and the
top's core scan chains went from 14 to 18 to hold the longer delay line
(section 15). The frozen design has ``TIMEWALK_DEPTH`` 16, ``MERGE_SPAN`` 8 and
35 scan chains (two in each partition, 18 top core chains and one register
chain), at commit 869af3f. The outline that joins the block's locked limits is
that of section 16.1, 4,070.08 x 1,517.76 um with a 1,017.52 x 758.88 um notch
at the southeast corner. The notched die is 5,405,229 um\ :sup:`2`, and
sign-off's ``die_area_um2`` figure takes the bounding box,
6,177,405 um\ :sup:`2`. Coverage of at least 90% of lines and branches is
checked on every landing. A later RTL change needs a reason from a report, a
review or a failing test.

Release 1.2 adds the group mask (section 8) as an ECO on this frozen design.
The released RTL, testbench and flow scripts stay as they are, so that the
release 1.1 database can still be rebuilt, and the mask is a patch applied to a
copy of the RTL.
