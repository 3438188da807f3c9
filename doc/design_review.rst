=====================================================
Consett-EOC pixel periphery: design review
=====================================================

1. First review of the plan
===========================

The plan was reviewed against the block requirements before design work began.
Each finding below gives a failing case worked through the plan, its severity,
the fix now in the block specification, and the test or run that covers it.
Bench tests are runs of the top-level testbench with ``+test=NAME``. The nine
runs named below (``workload``, ``splitter``, ``merge``, ``latency``, ``edges``,
``stall3``, ``stall5``, ``timewalk`` and ``registers``) pass on the RTL in the
sign-off bench check, and its mutation check catches 29 of 30 mutants at the top
and 28 of 30 at the partition, and all 20 in control logic at both. Flow runs are
named as in the run table (``cg-r1`` for the partition's first pass to GDS,
``pp-r1`` and ``pp-r2`` for the top's placements). The findings are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - Row 40, group 2 column 1 and group 3 column 0, both at time 83 with ToT 4
       and 5, close in windows 10 and 11. Their records arrive up to 7 cycles
       apart, so a 4-cycle comparison joined them or not by the matrix's slot
       order.
     - high
     - Each hit carries its closing window, and a pair is joined only when its
       closing windows are equal or adjacent. Every hit passes a
       ``MERGE_SPAN`` delay line of 8 cycles, which covers every slot order of
       adjacent windows (see R2-5 and section 3).
     - test=merge (every boundary, all 16 slot pairs, same and adjacent
       windows), test=workload (``joined_pct``).
   * - DR-2
     - A pulse opening at bin 82 with high set in bins 83 to 85 and rising again
       at bin 97 stored the same word as one with no earlier high crossing, so
       one of the two split wrongly.
     - high
     - Bit 26 of the history word records a high crossing in the open pulse.
     - test=splitter, both cases.
   * - DR-3
     - Low bits 0x55 from an idle pixel close four pulses, and 0x49 after an open
       pulse closes three, with only two lanes.
     - medium
     - At most two closes per record. Further closes are dropped and counted,
       and the next state follows from bin 7.
     - test=splitter, with ``DROPPED_CLOSES_g`` read back.
   * - DR-4
     - A pulse from bin 10 to bin 1,110 gave a ToT of 76 by wrapping.
     - medium
     - A pulse open for 255 bins closes with ToT 255, bit 27 is set, and the rest
       is ignored until the low threshold falls.
     - test=splitter, 1,100-bin pulse.
   * - DR-5
     - Under full load a turn holds 512 cycles but 514 words, and the arbiter
       offered words in the two framing cycles with nowhere to put them.
     - medium
     - At most 510 hits per turn. The formatter holds the arbiter for the framing
       cycles, and ``word_rate_pct`` counts every link word.
     - test=workload, ``word_rate_pct`` of 100.0 over several turn edges with no
       hit lost at an edge.
   * - DR-6
     - With ``hit_ready`` low from mid turn *k* through turn *k* + 1, trailer
       *k* + 1 and header *k* + 2 were lost, and a one-bit parity placed later
       hits two turns early.
     - high
     - The trailer and the next header wait in registers outside the buffer.
       Hits carry a 2-bit tag and stale hits are dropped and counted.
     - test=stall3, ``hit_ready`` low for three turns, every frame checked for
       order, counts and CRC.
   * - DR-7
     - If the block's reset released one cycle after the matrix's, every record
       sent in the first slot of a window was stamped one window early.
     - high
     - ``col_window_start`` is a registered output, high in the first cycle of
       each window, with an output budget of 5.0 ns, and the matrix aligns to it.
       Its register resets high, and the matrix takes the first cycle after the
       core reset as the start of window 0.
     - test=edges, records in slots 0 and 3 at window edges, also after a core
       reset in mid-traffic.
   * - DR-8
     - In ``shift`` the partition reset register passed chain data to the
       partitions' reset, and the first 0 cleared every partition chain.
     - high
     - A test-mode select after the register gives the partitions the
       ``rst_core_n`` pin in ``shift``.
     - Scan shift simulation through every chain, partition chains included,
       alternating patterns: both partition chains of 346 flops pass, and the
       sixteen partition chains through the top's synthesized netlist pass with
       every partition's reset held high while shifting. All 31 chains of the
       top pass on run pp-r4's stitched netlist and on the final netlists of
       runs pp-r5 and cg-r6.
   * - DR-9
     - The bank's met4 ring with obstructed ends is reachable only by via4 from
       met5 above, and turned it runs parallel to the met5 straps, so a regular
       grid connected nothing.
     - high
     - The partition grid goes to met5 with one strap of each net laid over the
       ring's north and south segments, and its supply pins are on met5.
     - column_group grid, ir and lvs checks, run cg-r1: all three pass (static
       drop 0.04% fed at the met5 pins), and again in runs cg-r4 and cg-r6. At
       the top, runs pp-r4 and pp-r5 pass grid, ir (0.06% on each rail in
       pp-r4, fed at the top's met5 pins) and lvs with the partition's straps
       continued. The flow's supply check runs in CI.
   * - DR-10
     - Turned with ``dout1`` west, the bank has pins on all four sides, not two as
       first listed.
     - medium
     - The true sides are listed, with a routing halo on each, the read-issue
       register at the northeast corner and the write-back registers east.
     - Floorplan check in CI (keep-outs, orientation, pin sides), which passes.
       Run cg-r1 left 49 router markers at the bank's west and east met4 pins;
       since run cg-r2 every bank pin is routed without a marker, runs cg-r4
       and cg-r6 pass sign-off's routing, drc and lvs checks, and cg-r6 signs
       off.
   * - DR-11
     - At ss, 1.60 V, 100 C cells are about 2.1 times slower than at tt, so the
       bank read is about 1.0 ns after the falling edge, not 0.53 ns, and the half
       cycle leaves about 4.4 ns, not 5.
     - medium
     - The SRAM views are derated late by the ss/tt ratio and early by the ff/tt
       ratio. The read register moves one edge later if placed timing fails.
     - Run cg-r1: the bank read has +3.67 ns placed and +3.35 ns routed and
       extracted at the slow corner, and run cg-r4 +3.49 ns, an estimate on the
       typical-only view, so the read register stays on the falling-edge half
       cycle.
   * - DR-12
     - Queues, 4-cycle comparison and comparators needed about 9,000 cells, not
       6,300.
     - medium
     - The estimate was raised, and the first synthesis has since replaced it
       (block specification, section 18.1).
     - First synthesis, commit 64a406c, with the cell count by unit.
   * - DR-13
     - Flush against the notch, the unturned output buffer's east pins would face
       an edge that no wire may cross.
     - medium
     - About 20 um of clearance to the notch edge.
     - Runs pp-r1 to pp-r5: the buffer stands 20.7 um from the notch. In the
       routed runs pp-r4 and pp-r5 every buffer pin is routed, the router ends
       without a marker, and sign-off's routing and lvs checks pass.

2. Second review of the plan
============================

The fixes above and the first decisions on resets, turns and power were reviewed
again in the same way. All five cases are fixed, case 5 with the merge of section 3.
The cases and their decisions are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 38 33 22

   * - ID
     - Failing case
     - Decision
     - Cover
   * - R2-1
     - After a stall of several turns, the waiting header still carried its old
       turn number while later hits belonged to the new turn, and after four
       turns a 2-bit tag wrapped so that an old hit looked current.
     - Fixed. The waiting header takes the new turn and counts skipped turns.
       Stale hits are removed at the queue input, at the head of every queue and
       arbiter buffer and at the formatter input, within 8 cycles of turning
       stale, so a tag never wraps.
     - test=stall5, ``hit_ready`` low for five turns.
   * - R2-2
     - An asynchronous reset assertion reached flip-flops of one domain on
       different edges, so a transfer crossing the bridge could be half performed
       or answered by a core already partly in reset.
     - Fixed. Both resets are asserted and released through the synchronizer in
       ``func``, and registered reset flags block the bridge in each direction.
       The readies fall within 7 core cycles of ``rst_core_n`` falling and
       within 4 ``clk_reg`` cycles of ``rst_reg_n`` falling, and a write offered
       in that time is answered SLVERR and not performed.
     - test=registers, each reset alone in traffic, transfers caught by a reset
       and the first access after each reset. test=edges, a core reset in
       traffic and the access after the clear.
   * - R2-3
     - The partition's met5 straps passed its own IR check fed at its own pins,
       but at the top they carry the current of the whole row from the block's
       edges, and the drop exceeded the share.
     - Fixed in the partition's grid. Its met5 straps are sized for the whole
       row's current and fed from both ends (block specification, section 17).
     - column_group ir check, run cg-r1 (passes, fed at its own pins). The row's
       straps give 31.5 um of met5 per net against about 24 um needed for 44 mA.
       The pixel_periphery ir check passes in runs pp-r4 and pp-r5.
   * - R2-4
     - ``word_rate_pct`` counted only cycles in which the output buffer held
       words, so a formatter or arbiter that left the buffer empty could still
       score 100.
     - Fixed. The figure counts every cycle with ``hit_ready`` high from turn 2
       on, while the workload keeps every queue busy.
     - test=workload, ``word_rate_pct`` of 100.0.
   * - R2-5
     - The same-window rule of DR-1 never joined a pair whose halves close in
       adjacent windows, which a ToT difference of one bin can cause.
     - Fixed. ``MERGE_SPAN`` is 8 and pairs whose closing windows are equal or
       adjacent are joined whatever the slot order (block specification,
       section 8). The top's locked cell limit was raised to 96,000 for it, and
       the change was reviewed again (section 3).
     - test=merge: the review's case, every lane and slot pair at every
       boundary in one window and in adjacent windows with either side first
       (gaps of 0 to 7 cycles), and pairs two windows apart (two hits).
       test=workload (``joined_pct`` 33.5 against 31.5 at a span of 4).
       test=latency, 28 cycles from record to link in every group.

3. Review of the merge at a span of 8
=====================================

The change of ``MERGE_SPAN`` from 4 to 8 and of the window rule was reviewed
in the same way as the plan, against the block requirements and the changed
sections of the block specification, with cases worked through cycle by cycle
and a model of section 8's rules run on random and exhaustive pair sets. The
joining of adjacent windows in every slot order, the rejection of pairs two or
more windows apart, slot-order independence, single joins, window aliasing
modulo 4, time wrap with turn tags, the joined hit's fields and the latency of
28 cycles were found to hold. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Cover
   * - R3-1
     - Row 40, group 2 column 1 and group 3 column 0, both start at bin 83
       with ToT 16 and 32. Both take table entry 15, so the corrected times are
       equal, but the halves close in windows 12 and 14 and are never joined.
       The requirements ask the merge to join charge-shared hits within two
       bins with no condition on ToT, so this limit is the design's and not
       the requirements'.
     - medium
     - Accepted as the merge's stated range. The block specification,
       section 8, gives which pairs are joined by their closing distance and
       that the range is the design's choice, not a requirement. Joining every
       pair would need a span of about 132 cycles (R3-2).
     - test=merge, pairs two windows apart leave as two hits.
       test=workload, ``joined_pct``.
   * - R3-2
     - The limit was given as a hold of about 128 cycles. A ToT difference of
       254 bins closes up to 32 windows later, whose records arrive up to
       4 x 32 + 3 = 131 cycles apart, so a span of 132 would be needed. The
       closing distance equals the ToT difference only with equal table
       entries.
     - low
     - Fixed in the block specification, section 8.
     - Specification text.
   * - R3-3
     - Sections 15, 16.1 and 18.1 of the block specification were still sized
       for a span of 4: 14 core scan chains would hold about 720 flip-flops
       each against 600, and the outline would start at about 50%.
     - medium
     - Fixed. 18 core chains hold 557 flip-flops each, the outline was derived
       again from the new synthesis (4,070.08 x 1,517.76 um at 46.00%), and
       the cell counts were measured again (run synth-r2).
     - Scan shift simulation through all 35 chains; utilization check;
       runs/synthesis_r2.rst.
   * - R3-4
     - Section 9 bounded the removal of a stale entry behind a fresh head by 8
       cycles. Under full load a queue is served once in 8 words, so it takes
       up to 56 cycles, and during a link stall up to the turn in which the
       entries ahead of it turn stale. Words already in the output buffer are
       not checked again, so after a long stall a stale hit can reach the link,
       placed by its frame.
     - low
     - Fixed in the block specification, section 9: the bound is stated as the
       turn in which the entries ahead turn stale, and the claim of no stale
       hit at the link is limited to words leaving the formatter. No stale hit
       passes as current, because a tag needs 2,048 cycles to wrap.
     - test=stall3 and test=stall5.


4. Cover at release 1.0
=======================

Every row above was covered again by the release run (build r11: partition
run cg-r15, top run pp-r11, ``make signoff RECORD=1`` from an empty build
folder at the release candidate), as the following table gives. The bench
tests are the nine runs of the sign-off bench check on the RTL of the top,
which the partition's bench check also reads through the top's testbench.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Rows
     - Test or run at the release
     - Result
   * - DR-1, R2-5, R3-1
     - test=merge and test=workload in the bench check of pp-r11 and cg-r15
     - pass: bench check, 13 of 13 items at pp-r11 and 12 of 12 at cg-r15
   * - DR-2, DR-3, DR-4
     - test=splitter in the same bench checks
     - pass: bench check, 13 of 13 items at pp-r11 and 12 of 12 at cg-r15
   * - DR-5, R2-4
     - test=workload, ``word_rate_pct``
     - pass: 100.0
   * - DR-6, R2-1, R3-4
     - test=stall3 and test=stall5
     - pass: bench check, 13 of 13 items at pp-r11 and 12 of 12 at cg-r15
   * - DR-7
     - test=edges
     - pass: bench check, 13 of 13 items at pp-r11 and 12 of 12 at cg-r15
   * - R2-2
     - test=registers and test=edges; the four-state reset simulation of
       ``make checks`` on the RTL, the elaborated RTL and the final netlist
     - pass: bench check; reset simulation 58 of 58 items on each of the three
   * - DR-8, R3-3
     - Scan shift simulation of ``make checks`` through every chain of the
       final netlists of cg-r15 and pp-r11; utilization check
     - pass: 3 items at the partition, 44 at the top (35 chains); utilization 46.00%
   * - DR-9, R2-3
     - Sign-off's grid, ir and lvs checks of cg-r15 and pp-r11, each level
       fed at its met5 pins
     - pass at both levels: static drop 0.049% (partition) and 0.063% (top)
   * - DR-10, DR-13
     - Floorplan check in CI; sign-off's routing, drc and lvs checks of
       cg-r15 and pp-r11
     - pass at both levels: no router violation, DRC and LVS clean
   * - DR-11
     - Sign-off's slack check of cg-r15 (the bank read path, on the typical
       view derated)
     - pass: 48 of 48 items, setup +0.879 ns at ss
   * - DR-12
     - Sign-off's size check of cg-r15 and pp-r11 (cell count against the
       locked limit)
     - pass at both levels
   * - R3-2
     - Specification text, unchanged at the release
     - n/a

5. Cover at release 1.1
=======================

The release run of release 1.1 (build r13: partition run cg-r17, top run
pp-r13, ``make signoff RECORD=1`` from an empty build folder at commit
04b9090) ran every test and check of the table in section 4 again with the
same results: bench check 13 of 13 items at pp-r13 and 12 of 12 at cg-r17;
reset simulation 58 of 58 items on the RTL, the elaborated RTL and the
netlist; scan shift 3 items at the partition and 44 at the top (35 chains);
utilization 46.00%; static drop 0.049% and 0.063%; no router violation,
DRC and LVS clean at both levels; the partition's slack check 48 of 48
items, setup +0.879 ns at ss; the size check at both levels.

6. Review of the group mask change (release 1.2)
================================================

The group mask of release 1.2 was reviewed in the same way, against the block
requirements, sections 8, 13, 14, 15 and 18.1 of the block specification,
section 4 of the port and register interface, the RTL patch with the released
``top_registers``, ``pixel_periphery``, ``register_bridge``, ``reset_sync`` and
``hit_merge``, and the ECO script with its cone comparison. Cases were worked
cycle by cycle through the patched RTL. The mask wire was timed in OpenSTA on a
small netlist of the path (an ``sdfrtp_1`` mask register on a gate and leaf
buffer, 4,000 um in eight segments of 500 um with seven ``buf_6``, an
``and2b_1``, the valid register and the ``sdlclkp_1`` input gate of one lane),
with the wire's RC from the kit's technology LEF (met3 at 0.157 ohm/um or met1
at 0.89 ohm/um, 0.17 fF/um with coupling) and the kit's ss 1.60 V 100 C and
ff -40 C 1.95 V views, 3% setup uncertainty and 5% OCV. It was not timed on
the ECO database. No ECO run, bench run, scan shift simulation or four-state
simulation was made or read for this review. The testbench patch, the new test
cases, the sign-off configuration, the integration notes and section 18.3 of
the block specification were not read.

The following cases were worked and found sound.

* Pairs at boundary 2, with the left hit presented in cycle P and the right
  hit in P + 3. If group 3 is masked with cycle A = P + 2, the AND gate clears
  both group 3 valids in P + 3, so the right hit never enters the line. The left
  hit then leaves unjoined as group 2, pixel 81, ToT 4. With A = P + 3 the right
  hit enters and joins. Take instead a pair whose right hit comes first, in
  P + 3, with its left hit in P + 6. If group 3 is masked at A = P - 7 and
  unmasked at A = P + 3 (two writes are at least 8 core cycles apart), the
  right hit is discarded, and the left hit finds no stored partner and leaves
  alone. If group 2 is masked at A = P, the left hit is judged by the
  old value and enters. The right hit probes it at age 3, and the joined hit
  leaves through queue 2. If both halves are presented in one cycle with
  group 2 masked in the cycle before, the right hit's same-cycle probe finds no
  valid left entry. Both lanes of a group are masked together, so the merge's
  rule that lane 1 is filled only with lane 0 still holds.
* Core reset with a ``GROUP_MASK`` write in flight. A reset asserted at the
  edge that begins cycle A clears ``core_ready`` in the high phase. The latch
  of the request gate is closed then and sees ``access_valid`` low, so the
  mask keeps its old value. Asserted at the edge that ends A or later, the
  reset finds the write already taken. Both outcomes are allowed by the
  interface, section 4.4. During the reset ``access_valid`` is low, so the mask
  registers get no edge.
* Register reset with a write in flight. Cycle A ends in the middle of a
  ``clk_reg`` cycle, so the last write that can be performed is taken one core
  cycle before the asserting edge, and it is then cleared. A transfer accepted
  at the asserting edge gives ``request_pulse`` a pulse of about 1 ns in the
  high phase, which the request gate ignores. In the first access after the
  register reset, cycle A begins one ``clk_reg`` cycle after the release at
  the earliest, and recovery is timed over a core cycle. Removal at ff is
  checked against the gated request clock, whose leaf comes later than the
  ``clk_reg`` leaf. The model puts it at +0.045 ns, so the figure must come from
  the ECO run. After a core reset the first access waits for the clear and
  reads the kept value.
* Register map. ``CONFIG`` reads 0x00010810 at a depth of 16 and a span of 8.
  The mask decode is an exact compare on word 4, so 0x014 to 0x0FC answer
  SLVERR. A write with ``wstrb[0]`` at 0 is a quiet write (OKAY, no change),
  bits 31 to 8 read 0, and a read after a write returns the new value.
* Scan. In ``shift`` the request gate passes every edge through its test
  enable. The new registers are stitched between a chain register on the same
  leaf and that register's successor, so shift hold is that of neighbours on
  one leaf. The host chain stays under 600 (R4-1). Their clear follows the
  ``rst_reg_n`` pin in ``shift``, and this is safe only while the tester and
  the scan shift simulation hold both reset pins high.
* Mask wire at ss. The mask reaches the merge input gate at 6.09 ns (met3) to
  6.17 ns (met1). The gate's own clock pin is 0.47 ns earlier than the launch
  leaf, and its setup is 0.42 ns, so the required time is 11.97 ns. The path
  has a slack of +5.8 ns, and +5.9 to +6.0 ns at the valid register. The first
  segment is driven by the register itself, with a slew of 1.16 ns against the
  Liberty limit of 1.5 ns. Hold at ff is +1.5 ns. The margin is large enough
  for the top's real clock tree and the OCV of its non-common part, which the
  model leaves out.
* Power-up. Both documents say that the mask is unknown until the first
  register reset. A four-state run that applies only ``rst_core_n`` has
  ``group_mask`` unknown, and ``hit_valid`` becomes unknown once a record
  reaches the merge. The four-state simulation and every bench run must
  therefore assert ``rst_reg_n`` at the start.

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Cover
   * - R4-1
     - Section 15 adds eight flip-flops and gives a host chain of at most 565.
       The patch also adds ``mask_pending``, the read-back select on the
       request gate, and the ECO script stitches every new register. The cone
       comparison therefore gives 9 new registers, so the host chain grows by
       9, to at most 566. Section 18.1's "some tens of gates" can be set
       against the 298 gates that the comparison copies.
     - low
     - Sections 15 and 18.1 corrected (9 registers, 298 copied gates, counts
       of the ECO run in its run record). The ECO stitches them into chain 33,
       which grows from 553 to 562, within the limit of about 600.
     - Scan shift simulation through every chain of the ECO netlist, with the
       host chain at its new length. The CI scan check.
   * - R4-2
     - Sections 14.3 and 4.4 say that ``GROUP_MASK`` is 0 from the core cycle
       that begins at the asserting edge, so a hit presented in that cycle is
       discarded. The path runs from the synchronizer through the mask
       registers' clear-to-output arc and about 4 mm of repeaters to the merge
       input registers and gates. The installed OpenSTA times no path through
       a clear pin by default (``sta_preset_clear_arcs_enabled`` 0). In the
       model, ``report_checks`` from the synchronizer to the merge gate finds
       no path. With the variable set, it gives an arrival of 6.26 ns and a
       slack of +5.9 ns.
     - low
     - No design change, because the estimate leaves about 6 ns. The ECO's own
       timing script must report these paths at ss with clear arcs enabled.
       Otherwise the text must promise only "within two core cycles".
     - Timing report of the ECO database from ``u_reg_reset`` to the 16 merge
       valid registers and input gates. Bench: register reset in traffic with
       a hit presented in the asserting cycle.
   * - R4-3
     - Section 8 says that a hit of a masked group is not counted in
       ``JOINED_g``, ``QUEUE_DROPS_g``, ``STALE_g`` or ``LINK_WORDS``. Take
       group 2 masked at A = P with its left hit already in the line. That hit
       is joined after the write, written into queue 2 and counted in
       ``JOINED_2``, as section 4.4 says. With queue 2 full it is counted in
       ``QUEUE_DROPS_2`` instead, and group 2 words already queued go on
       counting in ``STALE_2`` and ``LINK_WORDS``. Read as "while the group
       is masked", the sentence contradicts these counts.
     - low
     - Section 8 corrected: "a discarded hit", and hits presented up to cycle
       A go on being counted.
     - Bench: mask a group with its queue full and its hits in the line, and
       check the counters against the reference model.

After the review, the register reset with a ``GROUP_MASK`` write in flight
was added to the bench, in run ``test=mask_resets``. Sixteen cases let
``rst_reg_n`` fall in the first or second core cycle after a ``clk_reg``
edge E0, with the write accepted at E0 - 1, E0, E0 + 1 or E0 + 2, and each
case begun in either ``clk_reg`` phase. A group masked by the old value
only, one masked by both values and one masked by the new value only send a
hit in every cycle around the write and the clear, the asserting cycle
included. The bench checks that a write accepted before E0 + 2 judges the
hits from its cycle A + 1, that one accepted at E0 + 2 is not performed,
that the hits are judged by 0 from the cycle that begins at E0 + 2, that the
write gets no response and that the first read after the release returns 0
(port and register interface, section 4.4; block specification, sections 13
and 14.3). The patched RTL passes every case. The run fails when the clear
is expected one cycle late, and when the register reset leaves
``axi_bvalid`` set, which no other run catches.
