=====================================================
Consett-EOC pixel periphery: integration notes
=====================================================

1. Design and outline
=====================

``pixel_periphery`` is the digital periphery of the Consett-EOC pixel sensor,
delivered as a hard block in sky130hd. The 2,048-pixel matrix lies to its
north, and the serializer and bias block sit in a notch at its southeast
corner. The block takes eight column record streams on its north edge, sends
one 32-bit hit word per core cycle to the serializer over a valid/ready link on
the notch's top edge, and is configured over AXI4-Lite on its west edge. Eight
copies of the ``column_group`` partition stand along its north edge. Signals
are routed on met1 to met4, and the supply grid uses met4 and met5.

The outline, pins, straps and scan chains in these notes are those of the
present design, with the merge at a span of 8. Figures come from build
r13, the release run of release 1.1 (partition run cg-r17, top run pp-r13,
``make signoff`` at commit 04b9090 from an empty build folder), whose
layouts, netlists and views are byte for byte those of build r12 (cg-r16,
pp-r12), and whose hand-off set gives the skew allowed between the clocks and the read-back
(sections 4 and 9), unless a figure names another run. Figures
that rest on the SRAMs' typical-only timing views are estimates (section 8).

The outline is a rectangle with a notch cut from its southeast corner. Its
figures are given in the following table, with the origin at the block's
southwest corner. They are the top's floorplan settings, and the other
sections refer to the items by name.

=================  ==========================================  ========================================
Item               Size (um)                                   Place (um)
=================  ==========================================  ========================================
die                4,070.08 x 1,517.76 (bounding box)          from (0, 0)
notch              1,017.52 x 758.88                           x from 3,052.56, y from 0
south part         3,052.56 x 758.88                           west of the notch, y from 0
north band         4,070.08 x 758.88                           above the notch, y from 758.88
channel            4,070.08 x 141.44                           y from 758.88 to 900.32
partitions         8 of 505 x 600, pitch 508.76                group *G* at (1.84 + 508.76 *G*, 900.32)
port buffer strip  4,070.08 x 17.44                            y from 1,500.32
core margin        1.84 west and east, 2.72 elsewhere          inside the die edge
die area           5,405,229 um2 (6,177,405 um2 bounding box)
=================  ==========================================  ========================================

The block has no rows, cells, wires, grid or pin shapes in the notch, and the
chip may use all of it. The hand-off abstract obstructs every layer over the
notched outline and leaves the notch open. Its ``SIZE`` is the bounding box,
so a tool that judges overlap by ``SIZE`` alone sees the serializer inside
the block and must be told that the notch is free.

2. Pins
=======

The signal pins are given in the following table. Places refer to the items
of the outline table. Pins on met2 are 0.28 x 1.00 um and pins on met3 are
1.00 x 0.30 um, each on a routing track of its layer, and the abstract gives
every pin's shape.

.. list-table::
   :header-rows: 1
   :widths: 18 12 8 10 52

   * - Interface
     - Edge
     - Layer
     - Pitch (um)
     - Order and place
   * - columns
     - north
     - met2
     - 2.76 grid
     - Group *G* over partition *G*, group 0 west, each pin straight above the
       partition's own pin, in the order of the next table.
   * - ``col_window_start``
     - north
     - met2
     - 
     - In the gap between partitions 3 and 4.
   * - clocks, resets, test controls
     - west
     - met3
     - 5.44
     - Across the channel, north to south: ``test_mode``, ``scan_en``,
       ``clk_core``, ``rst_core_n``, ``clk_reg``, ``rst_reg_n``.
   * - scan
     - west
     - met3
     - 2.72
     - From 10 um below the channel, north to south: ``scan_in[0]`` to
       ``scan_in[34]``, then ``scan_out[0]`` to ``scan_out[34]``.
   * - AXI4-Lite
     - west
     - met3
     - 4.76
     - Below the scan pins, north to south: the channels AW, W, B, AR and R,
       each with its valid, its ready and then its buses from the most
       significant bit.
   * - hit link
     - notch top, facing south
     - met2
     - 4.60
     - From 20 um east of the notch's west end, west to east: ``hit_valid``,
       ``hit_ready``, ``hit_data[31]`` down to ``hit_data[0]``.

The column pins keep the order of the partition's own pin placement, which is
not the bit order. It is the same in every group and is given in the following
table, as the distance of each pin from its partition's west edge.

=====================  ==========  =====================  ==========
Pin                    x (um)      Pin                    x (um)
=====================  ==========  =====================  ==========
``colG_data[16]``      54.51       ``colG_data[13]``      336.26
``colG_valid``         286.58      ``colG_data[0]``       339.02
``colG_data[3]``       300.38      ``colG_data[5]``       341.78
``colG_data[7]``       303.14      ``colG_data[14]``      344.54
``colG_data[11]``      305.90      ``colG_data[6]``       350.06
``colG_data[8]``       308.66      ``colG_data[18]``      366.62
``colG_data[4]``       311.42      ``colG_data[19]``      369.38
``colG_data[15]``      316.94      ``colG_data[17]``      372.14
``colG_data[10]``      322.46      ``colG_data[21]``      438.38
``colG_data[12]``      325.22      ``colG_data[20]``      446.66
``colG_data[2]``       327.98      ``colG_data[22]``      449.42
``colG_data[1]``       330.74      ``colG_data[23]``      454.94
``colG_data[9]``       333.50
=====================  ==========  =====================  ==========

3. Supplies
===========

The block has one supply pair, ``vccd1`` and ``vssd1``, at 1.8 V nominal. Its
supply pins are horizontal met5 straps, as given in the following table. Each
height is that of a strap's lower edge, and in the north band it counts from
the partitions' south edge.

.. list-table::
   :header-rows: 1
   :widths: 18 16 42 24

   * - Region
     - Width (um)
     - Heights
     - Pins
   * - south part
     - 12.0
     - ``vccd1`` from 10 um above the south edge every 60 um, ``vssd1`` 14 um
       above each, 13 pairs
     - west edge
   * - channel
     - 12.0
     - the same 60 um pitch, 2 pairs
     - west and east edges
   * - north band
     - 9.0
     - ``vccd1`` at 16, 46, 100, 160, 280, 400 and 510 um, ``vssd1`` 11 um
       above each
     - west and east edges
   * - north band, over the banks
     - 1.74
     - ``vssd1`` at 85.83 and 561.15 um, ``vccd1`` at 89.23 and 557.75 um
     - west and east edges
   * - port buffer strip
     - 1.6
     - one pair, 2.5 um either side of the strip's middle, ``vccd1`` below
     - west and east edges

The chip's grid must meet every strap at the west edge, and every strap of the
channel, the north band and the strip also at the east edge above the notch.
The north band's straps carry the current of all eight partitions along the
row and are sized to be fed from both ends (block specification, section 17),
so the east connection is required. The south part's straps end at the notch
and are fed from the west edge only.

The specification's static drop of 3% per rail runs from the chip's supply to
the cells. The block takes 1.5% of it inside its outline and leaves 1.5% to the
chip's grid up to the block's met5 pins. Inside the block the two levels' drops
add, and sign-off holds each level to 1.5% of its own, so their sum must also
stay within the block's 1.5% (``make ir-share``). Each level is fed only where
the chip meets its straps: the partition at both ends of its straps, and the
top at the edges named above. The chip's drop up to those points is not part
of either figure.

Sign-off's analysis at the top joins each partition to the grid at a single
node, so it does not see the row current that runs through the partitions'
straps. That drop is computed on its own (``make band-drop``), with the
partitions' 66.48 um of met5 per net fed from both edges, and the larger of
the two figures is the top's. The measured drops are given in the following
table.

===============  ==========  ==================================  =========
Level            Share       Measured, worst rail                Run
===============  ==========  ==================================  =========
partition        1.5%        0.184% (3.32 mV), at the bank       cg-r19
north band       1.5%        0.724% (13.04 mV), mid-row          cg-r19
top              1.5%        0.350% (6.30 mV), at the output     pp-r16
                             buffer SRAM
sum              1.5%        0.909%, partition and north band    cg-r19,
                                                                 pp-r16
===============  ==========  ==================================  =========

The analysis takes the power of the workload at the typical corner, with each
partition at the 13.45 mW of its own run, about 60 mA per rail for the row.
Each history bank adds 6 mW and the output buffer 4 mW to the power of its
typical view, so the power and the drop are estimates. The south part's
straps are fed from one end only, and are 12 um wide so that its drop stays
within the top's share.

4. Clocks
=========

The block takes two clocks, given in the following table.

=============  =============  ============  ===================================
Clock          ``func``       ``shift``     Source
=============  =============  ============  ===================================
``clk_core``   80 MHz         20 MHz        twice the 40 MHz beam reference
``clk_reg``    40 MHz         20 MHz        ``clk_core`` divided by two
=============  =============  ============  ===================================

Both come from the 40 MHz reference with their rising edges aligned at the
block's pins, and the block times every path between them as synchronous, with
no false path. The slack of the paths between the domains, read back from
the hand-off set of run pp-r13 in ``func`` (section 9), is given in the
following table.

==============================  ============  ============
Paths                           Setup, ss     Hold, ff
==============================  ============  ============
``clk_reg`` to ``clk_core``     1.817 ns      0.096 ns
``clk_core`` to ``clk_reg``     5.284 ns      0.272 ns
==============================  ============  ============

``clk_reg`` may therefore reach its pin at most 96 ps before and at most
272 ps after ``clk_core``. The tt corner was not read.

The insertion delay from each clock pin to the block's registers, from the
clocks check of run pp-r13's sign-off, is given in the following table. The
mean is over all registers of the clock, and the spread is the largest
distance of a port register from that mean. Port budgets count from the mean
(section 6).

============================  ============  ============  ============
Figure (ns)                   ss            tt            ff
============================  ============  ============  ============
``clk_core``, mean            6.579         3.663         2.433
``clk_core``, port spread     0.386         0.234         0.171
``clk_reg``, mean             6.942         3.863         2.582
``clk_reg``, port spread      0.266         0.134         0.084
============================  ============  ============  ============

Inside the block, the ``clk_core`` tree reaches each partition's clock pin
earlier by the partition's own insertion delay (2.628 ns at ss, 1.472 ns at tt
and 0.984 ns at ff in runs cg-r15 and cg-r17, whose databases are the same), so that
partition and top registers see the edge together. The ``clk_reg`` tree is
balanced to the ``clk_core`` registers at the register bridge. The Liberty
views carry the insertion delay in their arcs.

5. Resets
=========

``rst_core_n`` and ``rst_reg_n`` are active low and may be asserted and
released asynchronously. Each passes a two-flop synchronizer in its own domain
for both edges, so a reset acts only with its clock running. Each must be held
low for at least 4 ``clk_reg`` cycles (100 ns) with both clocks running, and
the path from each pin is bounded to 12.5 ns. The two resets are independent,
and either may be asserted alone, with the effects given in the following
table (block specification, section 14).

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Effect alone
     - First access after it ends
   * - ``rst_core_n``
     - Returns all core state to reset: the time base, the turn counter, every
       counter, the merge, the queues, the arbiter and the formatter. The output
       buffer is emptied, ``hit_valid`` is held low and ``col_window_start``
       high. The time-walk tables keep their contents, and from release 1.2
       so does ``GROUP_MASK``. The register domain
       keeps running. A transfer accepted and not yet answered is answered
       SLVERR with read data 0, except in the cases given in the port and
       register interface, section 4.4.
     - The first core cycle after the release is cycle 0 of window 0. The
       history banks clear until the end of cycle 256 (3.2 us), and records
       are accepted from cycle 257. The register port accepts no transfer
       before the clear ends. Its readies rise at the first ``clk_reg`` edge
       from the start of cycle 260, and a request held valid through the
       clear is performed normally in cycle 262 or 263.
   * - ``rst_reg_n``
     - Resets the AXI slave and the register side of the bridge, and from
       release 1.2 clears ``GROUP_MASK``. Processing, counters and the link
       carry on. No response is given for a
       transfer outstanding when the reset is asserted.
     - A transfer in the first cycle after the release is accepted if the core
       is out of reset and the clear has ended, and is performed normally.

The register port's readies fall within 7 core cycles of ``rst_core_n``
falling and within 4 ``clk_reg`` cycles of ``rst_reg_n`` falling. Software
must expect SLVERR on a write offered as the core enters reset, which is not
performed, and must take a table write in flight at that moment as possibly
performed. The time-walk tables are not reset and must be written after
power-up, before hits are used. ``GROUP_MASK`` is unknown at power-up until
the first register reset, so both resets must be applied at power-up. In
``shift`` both resets must be held high, and the ``GROUP_MASK`` flip-flops
then take their clear from the ``rst_reg_n`` pin.

6. Port budgets
===============

Each budget is the delay outside the block, counted from the mean clock
arrival at the port registers, with a minimum of 0 ns. The block keeps the
period less the budget and the setup uncertainty of 3%. Every input is timed
with a ``sky130_fd_sc_hd__buf_4`` driver and every output with a 20 fF load,
under a slew limit of 0.5 ns. The budgets of both modes are given in the
following table.

==========================  ============  =================  =================
Interface                   Clock         ``func`` (ns)      ``shift`` (ns)
==========================  ============  =================  =================
columns                     ``clk_core``  in 4.4             in 4.4
``col_window_start``        ``clk_core``  out 5.0            out 5.0
hit link                    ``clk_core``  in 5.0, out 5.0    in 5.0, out 5.0
AXI4-Lite                   ``clk_reg``   in 12.5, out 12.5  in 5.0, out 5.0
scan                        own chain     in 2.5, out 2.5    in 10.0, out 10.0
resets                      none          at most 12.5       at most 12.5
``scan_en``, ``test_mode``  none          held at 0          held at 1
==========================  ============  =================  =================

The register port is idle in ``shift``, and its budget there is cut to leave
room for the reset bypass inside the 12.5 ns bound. In ``func`` the scan ports
keep the share of the cycle that they have in ``shift``. ``col_window_start``
must be used by the matrix to align its windows (block specification,
section 2).

7. Scan and test
================

The modes are set by two static pins, as given in the following table.

=========  ===========  =============  ========================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  ========================================
``func``   0            0              normal operation
``shift``  1            1              scan shift, both clocks at 20 MHz
=========  ===========  =============  ========================================

In ``test_mode`` the reset synchronizers are bypassed and the partitions take
``rst_core_n`` straight from the pin. Every clock gate opens on ``scan_en``.

The tester must change ``scan_en`` only at a falling edge of the shift clock,
with at most the 10 ns of the scan ports' budget of its own delay, so that
``scan_en`` settles over half a shift period before the next rising edge. The
top's flow constraints time ``scan_en`` from its pin over those 25 ns, two
``func`` periods, as a multicycle path. The scan shift simulation asserts the
protocol at each change of ``scan_en`` and fails on a change 5 ns before a
rising edge. Neither sign-off mode times ``scan_en``, which each holds by case
analysis.
The 35 scan chains are given in the following table, with the flip-flops of
each as stitched in runs cg-r8 and pp-r6. Every chain runs within one clock
domain.

==========  =============  ==============  ==================================
Chains      Clock          Flip-flops      Through
==========  =============  ==============  ==================================
0 to 15     ``clk_core``   346 each        group *g* on chains 2\ *g* and 2\ *g* + 1
16 to 33    ``clk_core``   553 to 557      top
34          ``clk_reg``    75              top, register side
==========  =============  ==============  ==================================

Release 1.2 stitches its nine new ``clk_core`` flip-flops (``group_mask[0]`` to
``group_mask[7]`` and ``u_registers.mask_pending``) into the top chain that
passes ``cfg_addr[3]_reg``, after that register and before
``u_merge.g_group[0].g_lane[0].data[39]_reg``. That is chain 33, which grows
by 9 from 553 to 562 flip-flops (scan shift trace of the first trial ECO, run
eco-r1). The ports and the number of chains are unchanged.

8. SRAM views
=============

The nine SRAMs (eight 256 x 32 history banks and the 512 x 32 output buffer)
have Liberty views at the typical corner only. The constraints derate them
late by 2.29 and early by 0.58 at every corner, the kit's own ss/tt and ff/tt
ratios of ``sky130_fd_sc_hd__dfxtp_1`` with the 5% OCV on top. The Liberty
views of the block use these factors at ss and ff, and 1.10 and 0.90 at tt.
Every figure that rests on an SRAM arc is therefore an estimate. This includes
the history bank read in half a cycle, +3.48 ns at ss on the hand-off views of
run cg-r6, the worst ``func`` setup path at tt and ff, which starts at the
output buffer's read data, and the block's power and drop.

9. Hand-off views
=================

``make handoff`` collects the views of each level in its own folder, from the
final database of a run, with a manifest that names the checkout, the run and
its commit, the stage stamps of the database, and the sign-off report whose
database, layout, partition views and constraints the files equal. The three
corners are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, and the
views are given in the following table with the stage that wrote them.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - File
     - Content and origin
     - Read by sign-off
   * - ``LEVEL.gds``
     - Layout streamed by KLayout from the final DEF, with the kit's cell and
       SRAM layouts and, at the top, the partition's GDS merged in.
     - DRC and LVS. The partition's also by the top's levels check and decks.
   * - ``LEVEL.lef``
     - Abstract written at the views stage with the occupied layers obstructed.
       At the top, the hand-off cuts the obstructions back to the notched
       outline.
     - The partition's, by the top's macro check against the layout. The top's
       by no check.
   * - ``LEVEL_CORNER.lib``
     - Timing model of one corner, written in a session of its own on the final
       database and that corner's extraction, from the flow's constraints
       without driving cells, so it holds the arcs of both modes. OpenROAD's
       ``write_timing_model`` leaves the constraints' 5% derates out, and
       gives each arc one value whatever the slew at the clock pin: on the
       partition of builds r11 and r12 at ff, the hold arcs of its 56 timed inputs
       read 55 to 76 ps less than the derated partition, and a 70 ps slew
       at the clock pin adds 21 ps more (``scripts/view_derate_gap.tcl``).
       A chip that times the block on these views derates them itself or
       keeps that margin at the inputs.
     - The partition's, by the top's timing, and its pins by the top's macro
       check. Its arcs are not judged against the partition's layout. The
       top's by no check.
   * - ``LEVEL.v``
     - Netlist of the final database without supply pins, fill, taps and end
       caps.
     - None. Sign-off writes its own netlist. The project's flat timing and
       scan shift simulation read this one.
   * - ``LEVEL_pg.v``
     - Netlist with ``vccd1`` and ``vssd1`` on every instance, fill, taps and
       end caps included.
     - None.
   * - ``LEVEL_CORNER.spef``
     - OpenRCX extraction of the final database with the kit's max, nom and
       min rules for ss, tt and ff.
     - None. Sign-off extracts afresh. The project's flat timing and RC
       correlation read these.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The mode's constraints read on the final database with all three
       extractions and written out, so each port budget names the register
       nearest the mean clock arrival. The SRAM derates apply at every corner.
     - None. Sign-off reads the committed constraints that these are written
       from.

The top's abstract and Liberty views, both netlists, the extractions and the
written constraints are therefore read by no check of the sign-off command.
``make handoff-readback`` times the set again in sta from its own files in
``func`` at ss and ff: the kit's Liberty, the SRAMs' own views, the handed-off
partition Liberty under the top, and each level's netlist, extraction and
written constraints. On the set of runs pp-r13 and cg-r17 it gives the
slack of the sign-off reports, as the following table shows. The drivers
without parasitics are those of unconnected nets (unused port bits, tie
cells, SRAM outputs without loads and the tree's dummy loads).

===================  ====================  ====================  ========================
Level                Setup ss / ff (ns)    Hold ss / ff (ns)     Sign-off setup, hold
===================  ====================  ====================  ========================
``column_group``     +0.879 / +2.906       +0.302 / +0.083       +0.879, +0.083
``pixel_periphery``  +0.781 / +4.030       +0.246 / +0.041       +0.781, +0.041
===================  ====================  ====================  ========================

The shift mode and the tt corner were not read back.

10. Open and not checked
========================

Both levels sign off in the release run of release 1.1 (build r13: cg-r17
and pp-r13, SIGNOFF PASS; top setup +0.781 ns at ss, hold +0.041 ns at ff),
one ``make signoff`` at commit 04b9090 from an empty build folder, which the
machine's session stopped once in the top's detailed routing and the same
command resumed by the stages' stamps. Its final databases are those of
build r12 byte for byte. They also signed off in release 1.0 (build r11,
cg-r15 and pp-r11). The hand-off set was built from build r13 by ``make
handoff``, and its manifest finds the layout, database, partition views and
constraints that the top's sign-off read equal to the files handed off (its
checkout is commit 04b9090, clean). The skew allowed between the clocks (section
4) and the read-back (section 9) come from that set. The RC correlation
passes at both levels at ss and ff; the top's stage margins pass only with
the top's own list.

Flat timing with the partition's netlist and extraction passes at ss and ff
in both modes in builds r12 and r13 (hold +0.041 ns at ff); in release 1.0 it missed
hold by 5 ps at ``u_group7/record_data[11]_reg/D``, from the column port
``col7_data[11]``. The top keeps 130 ps of hold on the partition views at
every partition input, because the views read hold up to 97 ps better than
the derated partition with the top's clock slew (section 9); a chip team
that times the block on the views should keep the same allowance, or judge
the column inputs' hold flat with the partition netlists and extractions
of the hand-off set.

The following were not checked:

* the top's abstract and Liberty views, which no check reads, and the Liberty
  views of either level against their layouts;
* the written constraints of section 9 beyond the read-back given there;
* antennas from the chip's side, because the abstracts carry no antenna data;
* scan capture with ``test_mode`` high and ``scan_en`` low, which is not a
  timed mode;
* current density and dynamic drop in the grid;
* the SRAM timing and power beyond their typical views (section 8).

11. Changes since release 1.1
=============================

Release 1.2 adds the group mask. The change is an ECO on the routed top of
release 1.1, and the partition is not touched. What an integrator sees is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Change
   * - ``GROUP_MASK`` (0x010, RW)
     - Bit *g* discards the hits of group *g* at the merge input. Written with
       ``wstrb[0]``, cleared by the register reset, kept through a core reset
       (port and register interface, section 4.2).
   * - ``CONFIG`` (0x00C)
     - ``REVISION`` in bits 23 to 16 reads 1 (0 in release 1.1), so
       ``CONFIG`` reads 0x00010810.
   * - Unmapped addresses
     - 0x010 answers OKAY. 0x014 to 0x0FC still answer SLVERR.
   * - Ports, pins, outline
     - Unchanged.
   * - Scan chains
     - One top ``clk_core`` chain is 9 flip-flops longer (section 7).
   * - Hand-off
     - ``make handoff HANDOFF_ECO=1`` takes the top's views from the ECO's
       database, and the manifest names the stamps of both the release
       stages and the ECO stages.

Release 1.2 is not released. Its ECO was made on release 1.1's layout, and
the supply grid of section 3 is that of build r15, which the ECO has not
been applied to. The figures of these notes are those of release 1.1 unless
a sentence names the ECO or another run.

