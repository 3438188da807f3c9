=====================================================
Consett-EOC pixel periphery: implementation flow
=====================================================

1. Flow
=======

The flow takes one level of a design from its SystemVerilog to a routed and
filled database, its GDS and its views, in sky130hd. It is a small library of
Tcl scripts for Yosys, OpenROAD and KLayout, with Python helpers, driven by
make. Every stage runs in a session of its own and writes a database under
``build/LEVEL/`` that the next stage reads. The scripts of ``flow/lib/`` serve
every level, the kit set-up is made by a script from the installed sky130A PDK,
and each level keeps its own settings, floorplan, pins, grid, clock tree, ECO
and routing files in ``flow/LEVEL/`` and its constraints in
``constraints/LEVEL/``. The pixel periphery has two levels: the partition
``column_group`` and the top ``pixel_periphery``, which takes the partition in
by its views.

2. Files
========

2.1 Shared
----------

The files shared by every level are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Role
   * - ``Makefile``
     - Stage targets, their stamps, the level targets (``LEVEL-synth`` to
       ``LEVEL-all``) and the per-stage timing reports.
   * - ``flow/checks.mk``, ``flow/signoff.mk``, ``flow/handoff.mk``
     - The project's own checks, the sign-off runs and the hand-off views.
   * - ``flow/setup/setup.py``
     - Kit set-up from the installed PDK (section 3).
   * - ``flow/setup/cells/*.list``
     - Cell lists, one cell or pattern a line, each with its reason.
   * - ``flow/setup/margins.list``
     - Setup margin of each stage, with its reason.
   * - ``flow/setup/rc_calibration.list``
     - Factors by layer and corner that bring the pre-route RC to OpenRCX,
       with their derivation.
   * - ``flow/lib/common.tcl``
     - Kit and level settings, corners, library reading, pre-route RC, the
       cells open to each kind of repair, constraint reading that stops on a
       name that matches nothing, SRAM derates, stage start and stage reports.
   * - ``flow/lib/synth.tcl``
     - Synthesis in Yosys.
   * - ``flow/lib/floorplan.tcl``, ``scan_replace.tcl``
     - Outline, tracks, taps, the swap of every flop for its scan twin, and the
       macro and grid checks.
   * - ``flow/lib/place.tcl``, ``fanout.tcl``, ``scan_stitch.tcl``
     - Placement, the split of very large nets, scan stitching by location,
       repair, removal of rebuffer chains, moves out of the macro halos and
       legalization.
   * - ``flow/lib/cts.tcl``
     - Clock tree, setup and hold repair.
   * - ``flow/lib/route.tcl``
     - Global route, repair, antennas, detailed route and extraction.
   * - ``flow/lib/repair.tcl``, ``repair_round.tcl``, ``extract.tcl``
     - Post-route repair in rounds on extracted wires.
   * - ``flow/lib/closing.tcl``, ``closing_round.tcl``
     - Closing ECO on the repaired database, in rounds, by the level's
       closing rules.
   * - ``flow/lib/final.tcl``
     - Fill, final database, netlists, extraction and the routed check, which
       stops the flow on a flow-mode setup or hold miss on the extracted wires
       (``flow/lib/routed_check.tcl``).
   * - ``flow/lib/views.tcl``
     - Abstract LEF and one Liberty view per corner.
   * - ``flow/lib/layout.py``
     - GDS stream-out and layout pictures in KLayout.
   * - ``flow/lib/timing.tcl``
     - Timing of one stage in one mode at one corner.
   * - ``flow/lib/stamp.py``
     - Content stamps of the stages (section 4).
   * - ``flow/lib/design_files.py``
     - RTL file list of a level, from its design file.
   * - ``flow/lib/handoff_sdc.tcl``
     - Mode constraints written out on the final database for the hand-off.

2.2 Per level
-------------

The files that each level keeps are given in the following table. The stage
scripts source them by the level's name.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Needed
     - Content
   * - ``flow/LEVEL/config.tcl``
     - yes
     - The ``design`` settings, arranged by stage (section 6).
   * - ``flow/LEVEL/floorplan.tcl``
     - yes
     - Macro placement, halos, blockages and obstructions found by query. It
       ends by sourcing the level's pins.
   * - ``flow/LEVEL/pins.tcl``
     - yes
     - Pin placement. Placement sources it again after its first global
       placement.
   * - ``flow/LEVEL/pdn.tcl``
     - yes
     - Supply connections and the grid.
   * - ``flow/LEVEL/clock.tcl``
     - yes
     - The clock tree and any changes to it.
   * - ``flow/LEVEL/eco.tcl``
     - no
     - Changes to the routed database, made in the first repair round. Nets
       that it disconnects go into ``eco_nets`` to be routed again. A file of
       comments makes no change.
   * - ``flow/LEVEL/clock_slew.tcl``
     - no
     - A rule for register clock slew that every repair round reads: it
       defines ``register_clock_slew_misses``, whose misses keep the rounds
       going and are counted in the repair summary, and
       ``repair_register_clock_slew``, which each round applies after the
       level's ECO file. The top's sizes a driver up and copies a buffer at
       its largest size.
   * - ``flow/LEVEL/closing.tcl``
     - no
     - The closing rules: ``closing_misses`` names the pins over a slew or
       capacitance limit on the extracted wires, and ``closing_repair``
       changes the database for them and returns the nets to route again. The
       top's split a buffered clock net (``copy_clock_driver``), give a
       clock gate or a signal net's driver its next size, and split a signal
       net whose driver is at the largest size that the kit allows
       (``split_signal_net``: a copy of a buffer driver on its input net, or
       else a new buffer on the net, takes the farther half of the loads).
       A block's output pin gets a buffer at the pin that takes all its
       loads, once per net; a miss named by a top-level port is read to the
       port's net, and a net driven by an input port has no rule. ``make closing-split`` tests the signal net split on the
       partition's placed database. Without the file the closing stage
       takes the repaired database as it is.
   * - ``flow/LEVEL/route.tcl``
     - no
     - Global-route capacity by layer, read by the route and repair stages.
   * - ``flow/LEVEL/rules.mk``
     - no
     - Views of hardened blocks (``EXTRA_LEFS_LEVEL``, ``EXTRA_LIBS_LEVEL``
       with the word ``CORNER``, ``EXTRA_GDS_LEVEL``) and extra make
       prerequisites.
   * - ``constraints/LEVEL/flow.sdc``
     - yes
     - The flow's constraints: ``func`` periods, with ``scan_en`` and
       ``test_mode`` free so that repair also sees the shift paths. At the
       top ``scan_en`` is a multicycle path of two periods from its pin,
       because the tester changes it only at a falling edge of the shift
       clock (asserted in the scan shift simulation). Until the file
       exists, ``build/LEVEL/provisional.sdc`` stands in.
   * - ``constraints/LEVEL/func.sdc``, ``shift.sdc``
     - no
     - The sign-off modes. With them the timing reports cover both modes,
       without them the flow's constraints.
   * - ``constraints/LEVEL/*.sdc``
     - no
     - Clocks, boundary and one file for each interface, sourced by the three
       above.
   * - ``designs/LEVEL.json``
     - yes
     - RTL file list and sign-off design description. The top's is
       ``design.json``, as ``flow/lib/design_files.py`` maps it.
   * - ``signoff/LEVEL.toml``
     - yes
     - Sign-off configuration, with the locked limits that it includes.

The constraint files source the sign-off command's ``sdc.tcl`` so that every
port budget counts from the mean clock arrival at the port registers. Stages
after the clock tree read them again with the tree marked as built.

3. Kit set-up
=============

3.1 Output
----------

``make setup`` runs ``flow/setup/setup.py`` on the kit under ``$PDK_ROOT``. The
script stops on a missing kit file, a list entry or margin without a reason, a
pattern that matches no kit cell, a cell that stands both in a working list
and in the don't-use list, or a calibration entry that names no routing layer,
cut or corner of the kit. It writes the files given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``build/kit/setup.tcl``
     - Kit file paths, the site, the three corners with their roles and
       extraction rules, routing tracks, the SRAMs, the cell lists, the SRAM
       derates, the stage margins and the calibrated pre-route RC of every
       layer and via.
   * - ``build/kit/synth.tcl``
     - The slow-corner Liberty for mapping, the SRAM Liberty, the tie and
       buffer cells, and the don't-use list with the synthesis-only one.
   * - ``build/kit/lef/``
     - SRAM LEF copies with a gate area of 0.06 um\ :sup:`2` on every input
       pin, so that antenna checks and repair see the nets that end on a macro.
   * - ``build/kit/lib/``
     - SRAM Liberty copies, one per corner under a library name of its own,
       without the 0.04 ns pin slew limit that no driver meets at the slow
       corner. The SDC's 0.5 ns takes its place.

The corners are ``ss_100C_1v60`` (slow, max rules), ``tt_025C_1v80`` (typical,
nom rules) and ``ff_n40C_1v95`` (fast, min rules). The SRAMs are
``sky130_sram_1kbyte_1rw1r_32x256_8`` and ``sky130_sram_2kbyte_1rw1r_32x512_8``.
Both lists are constants of the script.

3.2 Cell lists
--------------

The cell lists are given in the following table, with the reasons that they
state. A pattern is expanded over the kit's Liberty cells.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - List
     - Set-up entry
     - Cells and reasons
   * - don't use (94 cells)
     - ``dont_use``
     - Probe cells, whose shapes on every metal block routing. The spare-cell
       cluster, placed only by hand. The ``lpflow`` power-management cells,
       since a level has one supply domain. The cells that the kit lists as
       breaking layout rules when placed. The enable flops, whose scan twins
       cost about 0.2 ns more per path than a mux ahead of a scan flop.
       Latches, since the design has none outside its clock gates. Clock gates
       without a test enable. Tristate buffers and inverters, since the design
       has no shared bus.
   * - synthesis don't use
     - ``synth_dont_use``
     - Clock buffers and inverters, kept for the tree. Delay cells, kept for
       hold repair. Scan flops and scan clock gates, which the flow and the
       RTL's wrapper place. ``buf_12``, ``bufbuf``, ``bufinv``, ``inv_12`` and
       ``inv_16``, left to placement repair, which sees the real loads.
   * - clock (10 cells)
     - ``clock_cells``
     - ``clkbuf_16`` as root, ``clkbuf_8`` as trunk, ``clkbuf_4`` as branch,
       ``clkbuf_2`` as small leaf, the clock inverters, and ``sdlclkp_1``
       behind the RTL's clock gate wrapper with its test enable on
       ``scan_en``.
   * - hold fix (4 cells)
     - ``hold_cells``
     - ``dlygate4sd1_1`` (about 0.2 ns at typical), ``dlygate4sd3_1`` (about
       0.5 ns) for the longest misses, ``buf_1`` for misses of a few tens of
       picoseconds and ``buf_2`` where the hold path also drives a load.
   * - tie
     - ``tie_cell``
     - ``conb_1``, the kit's only tie cell, with a site of padding on each
       side because of rule npc.2.
   * - tap
     - ``tap_cell``, ``endcap_cell``
     - ``tapvpwrvgnd_1`` every 14 um, since every cell must lie within 15 um
       of a tap, and ``decap_3`` as the row end cap beside macros and the die
       edge.
   * - fill
     - ``fill_cells``
     - ``fill_8`` to ``fill_1``, widest first.
   * - scan
     - ``scan_map``
     - Each plain flop with the scan flop of the same function and drive, 19
       pairs.

Each stage sets the don't-use list, and the cells open to a repair depend on
its kind. Data-path repair leaves out the delay cells and the clock cells, and
hold repair may add only the hold-fix cells. No stage reads ``clock_cells``.
Each level's clock script names its own tree cells, and the top also uses
``clkdlybuf4s50_2``, which is not on the list, as a delay cell in its clock
tree and ECO.

3.3 Pre-route RC
----------------

The first estimate of every layer is a minimum-width wire over substrate with
a neighbor about one pitch away on each side. It is read from the ``OVER 0``
table of each corner's OpenRCX rules, at the spacing nearest the layer's pitch
in the technology LEF, as twice the coupling plus the ground capacitance and
the table's resistance. Via resistance is that of the technology LEF. The
set-up multiplies each layer's capacitance and resistance and each cut's
resistance by the factors of ``flow/setup/rc_calibration.list``, and every
stage from placement to global route, with its repairs, estimates wires with
the result. An entry named ``LAYER@CORNER`` holds for that corner alone, and a
layer or cut without an entry keeps the first estimate. Signal wires are
estimated on met2 and met3 and clock wires on met3 and met4. The RC that the
set-up writes for the kit now installed is given in the following table.

=========  ==========================  ==========================
Layer      C (fF/um), ss / tt / ff     R (ohm/um), ss / tt / ff
=========  ==========================  ==========================
li1        0.109 / 0.102 / 0.094       45.5 / 34.2 / 25.6
met1       0.110 / 0.100 / 0.095       0.992 / 0.738 / 0.558
met2       0.152 / 0.143 / 0.132       1.674 / 1.244 / 0.942
met3       0.259 / 0.257 / 0.180       0.255 / 0.188 / 0.139
met4       0.205 / 0.201 / 0.177       0.210 / 0.154 / 0.115
met5       0.108 / 0.098 / 0.093       0.012 / 0.009 / 0.007
=========  ==========================  ==========================

Via resistance is 5.08 ohm for mcon, 7.84 ohm for via, 5.23 ohm for via2,
2.73 ohm for via3 and 0.38 ohm for via4.

The factors were set in two steps. The first values make the global-route
estimate's capacitance and resistance per layer equal to OpenRCX's over every
net of run cg-r4's final database at ss. OpenRCX takes wire resistance from
its ``RESOVER`` tables, which hold twice the ``OVER 0`` column. The estimate
reaches every pin by a met1 stub and an mcon, and routed met3 and met4 lie
among denser neighbors than the first estimate assumes. Those values left the
many-pin reset and clock nets up to 19% heavy, so the capacitance factors of
each corner were then refined, each by at most 10%, on the 200 worst paths of
runs cg-r6, cg-r8b and cg-r8d at that corner. The correlation record of the
runs gives the derivation and the correlation of each run. With this RC
alone, without a level's own factors (``make L-rc-correlation-setup``), the
200 worst paths of build r16's final partition (run cg-r20) read a mean error
of 0.98% and a worst of -4.75% at ss, and 1.18% and -4.33% at ff, both worst
at ``table_data[3]_reg/D``, against the check's limit of 5%. Build r15's top
(run pp-r16) reads 2.77% and +4.55% at ss, and 1.45% and +3.08% at ff; build
r16's top (run pp-r17) is not yet measured.

At ss the calibrated estimate gives met3 1.62 times the capacitance and met2
2.0 times the resistance of the first estimate, so placement finds more slew
and setup misses to repair (621 slew misses in the first slew repair of run
cg-r11-rc, 469 with the first estimate). The cell area of cg-r11-rc is
47,617 um\ :sup:`2`, 6.6% over the 44,685 um\ :sup:`2` of run cg-r10, which
was built with the first estimate, and all of the difference is added at
placement. The first rebuild with calibrated factors in every stage (trial
cg-r7) lost 1.37 ns of routed slack to a chain of rebuffer cells and left a
reset buffer on a net across the history bank. Placement now removes such
chains and moves cells out of the macro halos (section 4.1).

A level can scale a layer's capacitance in its own settings
(``design(rc_factors)``), and every stage, the RC correlation check, the
stage-margin sessions and the flat timing export apply it through the same
procedure. The top lowers met3 capacitance by 12% (factor 0.88), because its
clock trunks run far on met3, and raises met1 capacitance by 15% (factor
1.15), for the scan-enable chain into the merge (correlation record,
section 7). Both factors were fitted on the top's own worst paths. The
partition raises met1 capacitance by 40% (factor 1.4), for signals that
global route runs tens of um on met1 below the core, between the port pins,
where OpenRCX reads about 0.21 fF/um (run record r15, section 7). The
top's factors stay out of the set-up, since two builds of the partition
with the top's met3 factor in the kit ended detailed routing with 2,115 and
1,472 violations (run record r8, section 3).

3.4 SRAM derates
----------------

The SRAMs have Liberty views at the typical corner only. The set-up takes the
delay at the middle of the tables of six kit cells (``dfxtp_1``, ``dfrtp_1``,
``inv_1``, ``nand2_1``, ``buf_2`` and ``clkbuf_4``) at each corner and
averages their ratios to the typical corner, 2.094 for ss and 0.754 for ff in
the kit now installed. Sessions that optimize at several corners derate the
SRAMs late and early by these two ratios. A session of one corner uses its own
ratio and 10% on the other side. The SDC's own derates are read after these
and win where they apply.

3.5 Stage margins
-----------------

Each optimizing stage repairs setup against a margin, so that its slack less
the margin does not overstate the routed, extracted slack. The margins were
set above the most that partition runs cg-r6, cg-r8b, cg-r8-rc and cg-r8-rc3
needed on the 200 endpoints of least routed slack (2.28, 2.58, 1.23 and
0.32 ns).
Placement needs most on the reset recovery paths, because hold repair in the
tree stage and after it puts two delay gates of about 1.1 ns each behind
``rst_core_n`` (run cg-r8-rc). The margins are also the repair targets of
their stages, so the tree and global-route margins are held well above their
need to leave slack on those paths once routed. The margins are given in the
following table, with what each stage needed in run cg-r11-rc, the first
partition built with them and with the calibrated RC.

=========  ===========  ===================  ==========================================
Stage      Margin (ns)  cg-r11-rc need (ns)  Basis
=========  ===========  ===================  ==========================================
synth      2.45         2.18                 no wires and no clock tree
place      2.65         1.68                 wires estimated from placement
cts        1.30         0.06                 propagated clocks, placement wires
grt        0.70         0.16                 wires estimated from global-route guides;
                                             post-route repair's buffers (cg-r19
                                             needed 0.62)
=========  ===========  ===================  ==========================================

In cg-r11-rc the flow's own slack was +1.635 ns at placement, +0.998 ns after
the tree and +0.509 ns at global route, and sign-off found +0.879 ns at ss.
Placement, clock tree and global route pass their margin to ``repair_timing``.
Synthesis maps at the clock period, and its margin is used only by the stage
margin check (``make stage-margins``).

4. Stages
=========

4.1 Sequence
------------

The stages of one level are given in the following table. Each is an
OpenROAD session unless stated.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Stage
     - Output
     - Work
   * - synth
     - ``1_synth.v``
     - Yosys. Reads the RTL with ``read_slang``, with hardened partitions as
       black boxes, flattens it, maps flops and then logic with ``abc`` at the
       clock period on the slow corner, names each flop after its register,
       and adds ties and buffers.
   * - floorplan
     - ``2_floorplan.odb``
     - Checks the constraints on the netlist, makes the outline and tracks,
       runs the level's floorplan and pins, places taps every 14 um with one
       more in each short row, swaps every flop for its scan twin, runs the
       level's grid, and checks that every macro is inside the die, on the
       manufacturing grid, fixed and clear of the others.
   * - place
     - ``3_place.odb``
     - Global placement under the level's density limits, the level's pins
       again, tie fanout, the split of nets above the fanout limit, timing-
       and routability-driven placement, scan stitching along a snake of
       20 um bands, port buffers, a buffer on each listed macro pin, design
       repair, setup repair at the place margin, removal of rebuffer chains
       with setup repaired again without buffering, moves of cells out of
       the macro halos, and legalization.
   * - cts
     - ``4_cts.odb``
     - The level's clock tree with the clock cells open, the constraints read
       again with propagated clocks, setup repair at the cts margin, hold
       repair to 0.08 ns with the hold-fix cells, and legalization.
   * - route
     - ``5_route.odb``
     - Global route, design repair, setup repair at the grt margin, hold
       repair, a second global route, diodes 30% (or the level's margin)
       below each antenna ratio, detailed route, up to three rounds of
       antenna repair with 20 router passes each, and extraction at every
       corner. ``5_route_global.odb`` keeps the global-route state, and
       ``ROUTE_FROM=global`` starts the stage again from it.
   * - repair
     - ``5_repair.odb``
     - Up to eight rounds, each in its own session on the last extraction.
       The level's ECO enters the first round, and its register clock slew
       rule every round. Nets on SRAM pins are held. A net of
       more than 10 loads is split into 60 um clusters, another driver takes
       the next drive strength, and a driver at its largest size gets a buffer.
       Setup misses are repaired by sizing, then hold. The changed nets are
       routed again, in a new session when the router stops on a pin without
       an access point, and the database is extracted in a session of its
       own. The rounds stop when one changes nothing (no slew, capacitance or
       register clock miss, no hold or setup miss), and a last session counts
       what is left. ``REPAIR_CONTINUE=1`` goes on from the stage's
       own last database, for an ECO rule added after it ended.
   * - closing
     - ``5_closing.odb``
     - Rounds, each in its own session on the last extraction, while the
       level's closing rules find a slew or capacitance miss at any corner;
       once none is left, a round repairs hold endpoints under zero slack as
       the repair rounds do. New and changed cells are legalized with the
       others locked, the changed nets are routed again with antenna repair,
       and the database is extracted. The stage stops with an error on a miss
       that no rule mends, on router violations, or when misses are left
       after five rounds. A level without closing rules takes
       ``5_repair.odb`` byte for byte. ``CLOSING_FROM=N`` goes on from the
       stage's own database at round N.
   * - final
     - ``6_final.odb``
     - Fill, placement and grid checks, the database and DEF, the netlist
       without and with supply pins, extraction at every corner, and the
       routed check on the slow and fast extraction, which stops the flow on
       a flow-mode setup or hold miss.
   * - gds
     - ``6_final.gds``
     - KLayout. Streams the final DEF with the kit's cell and SRAM layouts and
       any hardened block's GDS, and stops on a cell without layout.
   * - views
     - ``views/``
     - The abstract LEF and the views' constraints (the flow's without
       driving cells) in one session, then one Liberty per corner, each in a
       session of its own so that no other corner leaks into it.

``make LEVEL-all`` runs every stage and the pictures of the placed and routed
level. Placement, clock tree and route see the slow corner for setup and the
fast corner for hold in one session, and the repair rounds see all three.

Placement repair can string rebuffer cells a micron apart along one net, each
driving the next alone, which legalization then spreads (9.4 ns on the
pixel-state loop in trial cg-r7). Every such chain is removed and setup is
repaired again without buffering. Buffers that repair puts on Steiner trees
across a macro would be legalized to the nearest free row, possibly on the far
side of the macro from their loads. Each cell inside a macro's halo is
therefore moved, loads first, to the edge whose distances to its drivers and
loads around the macro have the least sum of squares, outside any region
under a density limit. Cells on a macro pin are left to the legalizer.

Two level settings adjust the route stage. ``grt_slew_margin`` adds a design
repair on placement estimates before global routing that aims that many
percent below the slew limit, and ``antenna_margin`` replaces the 30% by
which diode insertion before detailed route aims below each antenna ratio.
The top sets 10% and 50%, because its nets in the merge's band detour round
congestion. At 20% the slew repair strung ``buf_1`` cells behind the
single-size ``a222oi_1`` gates, which cannot reach 0.40 ns (5,514 cells on
run pp-r7b's tree database, against 739 at 10%). A third setting,
``hold_keeps_stage_margin``, makes hold repair after the tree and at global
route keep the stage's setup margin on the paths that it lengthens. The top
sets it, since one delay gate at a fanout root put 1.33 ns on 105 of pp-r7b's
200 worst routed paths, and the partition keeps the hold repair of its
signed-off run. After the route of run pp-r6, extracted slew broke the 0.5 ns
limit on 4,076 pins at ss, and 277 nets broke an antenna ratio, at a median
of 1.42 times the limit. The slew repair runs before global routing because
on global-route parasitics every repaired net is routed again at once, which
had not ended after an hour on pp-r6's tree. In run pp-r6c the margin of 50%
left 242 nets over an antenna ratio after detailed routing, against 277 at
30%, so the post-route antenna rounds remain. In a repair
round the detailed router can stop on a pin without an access point
(DRT-1231), as it did in every round of pp-r6c on the reset pins of one
boundary's registers. A second router call in the same session left the
violations of the first untouched (2,883 for fifteen passes in pp-r6c, and
14,233 in pp-r6), so the round records the cell and ends, and the stage
routes the round again in a new session from the database saved before
routing, with the wires of every net on the recorded cells removed, up to
six times. After its hold repair, a round gives each endpoint still short of hold
a delay cell (``dlygate4sd3_1``) at its own pin when that pin has 1.5 ns of
setup slack, because hold repair leaves endpoints whose short path it shares
with a setup-critical one.

The top's ECO file (``flow/pixel_periphery/eco.tcl``) holds rules that find
their objects by query, so that it can run again on a database that they
have already changed. Besides the strap cut over the column pins and the
port register clocks, it buffers an SRAM output over its capacitance limit
beside the macro, splits a clock net over the slew limit whose buffer is at
its largest size between that buffer and a copy at the same depth, moves a late port
register without an earlier leaf above its leaf buffer, buffers a net that
a partition output drives over the slew limit with a ``buf_8`` just outside
the partition's nearest edge (the repair sizes nothing inside a hardened
block). The last rule came after pp-r9 and first ran in pp-r11. These
rules closed the top in runs pp-r6d and pp-r6e. The register clock rule
(``flow/pixel_periphery/clock_slew.tcl``) runs in every round after them: a
register clock pin at 140 ps or more at tt (sign-off's clock slew limit is
150 ps there, and the SDC does not show it) is a miss of the round; its
driver takes the next size of its kind, and a buffer at its largest size
gets a copy on the same input net that takes the far half of its loads. In
run pp-r8 the rule ran only in the first round and stopped at the largest
size, and 13 pins ended at 152 to 168 ps on merge stage clock nets whose
registers spread over up to 270 um.

The partition input hold rule (``flow/pixel_periphery/partition_hold.tcl``)
also runs in every round, after the round's own hold repair. The top times
the partitions through their Liberty views, and OpenROAD's
``write_timing_model`` writes their hold arcs without the constraints' 5%
derates and as single values, whatever the slew at the partition's clock
pin; sign-off and the flat timing check time the partition's own cells with
both. ``scripts/view_derate_gap.tcl``, a probe that no target runs, reads
the gap on the partition's final database at ff: 55 to 76 ps of derate on
the 56 timed inputs and 21 ps more for the 70 ps clock slew that the top
gives the pin. A partition input pin under 130 ps of hold on the view is
therefore a miss of the round and gets a ``dlygate4sd1_1`` just outside the
partition's nearest edge where its setup slack leaves 1 ns.

The ports' delays count from the register clock pin nearest the mean clock
arrival, which ``at_mean_arrival`` chooses on the wires that the session has
when the constraints are read. Every session that times extracted or
estimated wires therefore reads the constraints after them and the wires
once more (``read_extraction`` in ``flow/lib/common.tcl``; the stage reports,
the repair and closing rounds, the final stage's routed check, the
stage-margins sessions and the RC correlation), so that it counts the ports
from the pin that sign-off counts from. Read before the wires, the checks had
counted pp-r16's inputs from a merge register 1.1 ns after the mean arrival
(run record r15, section 7). ``scripts/constraint_order.tcl``, a probe that
no target runs, reads how far the port slacks of a level's final database
move when the constraints are read again after the extraction.

4.2 Stamps
----------

Every stage target depends on a stamp in ``build/LEVEL/stamps/``. The stamp
rule runs on every call of make, and ``flow/lib/stamp.py`` rewrites the stamp
only when the hash of its named values and of its input files' contents
changes. A stage therefore reruns only when one of its inputs changes in
content, and a rerun whose database comes out byte for byte the same leaves
the stages after it alone. The inputs of each stamp are given in the following
table. Constraints means the level's flow SDC and every ``.sdc`` and ``.tcl``
file in ``constraints/LEVEL/``, and library means ``build/kit/setup.tcl`` and
``flow/lib/common.tcl``.

=========  ==================================================================
Stamp      Inputs
=========  ==================================================================
kit        ``PDK_ROOT``, ``setup.py``, ``margins.list``,
           ``rc_calibration.list``, the cell lists
synth      kit ``synth.tcl``, ``synth.tcl``, level config, RTL, extra Liberty
floorplan  ``1_synth.v``, library, ``floorplan.tcl``, ``scan_replace.tcl``,
           level config, floorplan, pins and grid, constraints
place      ``2_floorplan.odb``, library, ``place.tcl``, ``scan_stitch.tcl``,
           ``fanout.tcl``, level config and pins, constraints
cts        ``3_place.odb``, library, ``cts.tcl``, level config and clock,
           constraints
route      ``4_cts.odb``, library, ``route.tcl``, level config and route,
           constraints
repair     ``5_route.odb``, library, ``repair.tcl``, ``repair_round.tcl``,
           ``extract.tcl``, level config, route, ECO, clock slew and
           partition input hold rules, constraints
closing    ``5_repair.odb``, library, ``closing.tcl``, ``closing_round.tcl``,
           ``extract.tcl``, level config, route, closing and clock slew
           rules, constraints
final      ``5_closing.odb``, library, ``final.tcl``, ``routed_check.tcl``,
           level config
gds        ``6_final.def``, ``layout.py``, kit ``setup.tcl``, hardened
           blocks' LEF and GDS
views      ``6_final.odb``, library, ``views.tcl``, constraints
views_in   the top's only: the partition's abstract LEF and Liberty views,
           which the top's floorplan follows
=========  ==================================================================

The detailed router's result depends on its thread count, so each level's
stages run on a count fixed in the Makefile: six for the partition, on which
two builds from an empty folder reproduced run cg-r11-rc byte for byte, and
twelve for the top.

5. Reports, checks and hand-off
===============================

The targets around the stages are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Work
   * - ``make LEVEL-timing STAGE=S``
     - Timing of stage S (place, cts, grt, route, repair or final) in every
       mode at every corner, one session each, on the stage's extraction where
       it has one.
   * - ``make LEVEL-rc-correlation``
     - Global-route delays against OpenRCX on the 200 worst paths of the final
       database, at ss and ff.
   * - ``make checks``
     - The project's own checks, each with a case that must fail: reset
       simulation, scan shift simulation, stage margins, utilization, flat
       timing, RC correlation, the feed points of the drop analysis, the
       routed check, the core reset clear of the register bridge and the
       top's closing split of a signal net. A case that must fail prints a
       PASS line and the check's report line after ``expected:``.
   * - ``make power-sources``
     - Writes each level's ``[power]`` table (``signoff/LEVEL_power.toml``)
       from its floorplan: one feed point on every met5 strap end at the die
       edge.
   * - ``make ir-estimate``
     - Static drop of the top's grid on its placement, with the top's logic
       spread evenly, for sizing the grid before routing.
   * - ``make band-drop``, ``make ir-share``
     - The north band's drop along the partitions' straps, which sign-off's
       analysis at the top does not see, and both levels' summed drop against
       the block's 1.5%. ``make signoff`` runs them after both sign-offs.
   * - ``make ci``
     - The checks of every landing, through global placement of the
       partition.
   * - ``make checks-unlisted``, ``make listed-misses``
     - Every check but the listed misses, and the listed misses alone
       (``listed_misses`` in ``flow/checks.mk``: each level's correlation
       with the set-up's RC alone), whose failure stands in
       ``signoff/pending``.
   * - ``make signoff``
     - Both levels rebuilt, the sign-off command run on each, every check but
       the listed misses, the band drop and drop share, and then the listed
       misses, whose failure is reported and does not stop the run.
   * - ``make handoff``
     - The hand-off views of every level in ``build/handoff/LEVEL/``, with a
       manifest.

From ``build/`` the hand-off first makes each level's GDS and views by the
flow's own targets. ``HANDOFF_FROM`` names another folder that holds finished
copies of the levels (``6_final`` database, DEF, GDS, netlists and extraction,
``views/`` and ``stamps/``), which must not lie under ``build/``.
``HANDOFF_RUN_LEVEL`` names the run of the run table that made a level's
database, and ``HANDOFF_REPORT_LEVEL`` its sign-off report, by default that of
``make signoff``. The hand-off stops when a file differs from the one that the
report names. The integration notes, section 9, give the views.

6. Starting a new block
=======================

A new block on sky130hd keeps ``flow/lib/`` and ``flow/setup/`` and adds its
own level files. The ``design`` settings read by the shared library are given
in the following table, and a level's own scripts may add more.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Setting
     - Stage
     - Meaning
   * - ``top``
     - all
     - Top module of the level.
   * - ``clock_period``, ``synth_load_pf``
     - synth
     - Mapping delay target (ns) and output load (pF).
   * - ``black_boxes``
     - synth
     - Hardened modules read as black boxes, if any.
   * - ``die``, ``core``
     - floorplan
     - Outline and core, as a rectangle or a rectilinear polygon.
   * - ``macro_halo``
     - floorplan
     - Row cut around macros for taps and end caps (x, y in um).
   * - ``scan_enable``
     - floorplan
     - Port tied to every scan flop's enable.
   * - ``scan_in``, ``scan_out``, ``scan_clock``, ``scan_chain_max``
     - place
     - Chain ports, the clock of their flops and the longest chain.
   * - ``scan_groups``
     - place
     - Chains by clock as {clock, first chain, count}, if more than one.
   * - ``place_density``, ``density_limits``, ``max_wire_length``
     - place
     - Global placement density, regions of lower density, and the longest
       wire for design repair.
   * - ``fanout_limit``, ``fanout_buffer``
     - place
     - Nets above the limit are split into 150 um clusters, if set.
   * - ``buffered_pins``, ``pin_buffer``
     - place
     - Macro pins that get a buffer of their own, if set.
   * - ``min_route_layer``, ``max_route_layer``, ``min_clock_layer``,
       ``route_adjust``
     - route, repair
     - Routing layers and the global-route capacity reduction.
   * - ``grt_slew_margin``, ``antenna_margin``
     - route
     - Slew margin of a design repair before global routing and margin of
       diode insertion below each antenna ratio (percent), if set.
   * - ``report_paths``
     - timing
     - Paths reported by name, as label and pins passed.

A new block is started in the following steps.

1. Write the RTL and its design file, ``designs/LEVEL.json``, or
   ``design.json`` for a top that ``flow/lib/design_files.py`` maps there.
2. Write ``flow/LEVEL/config.tcl`` and the level's floorplan, pins, grid and
   clock scripts, finding macros and pins by query. A level with hardened
   partitions adds a ``rules.mk`` with their views.
3. Write ``constraints/LEVEL/flow.sdc``, and the sign-off modes with their
   interface files.
4. Add any new SRAM or corner to the constants of ``flow/setup/setup.py`` and
   run ``make setup``, which checks every list against the kit.
5. Run ``make LEVEL-place`` and ``make LEVEL-timing STAGE=place``, then
   ``make LEVEL-all``, and ``make stage-margins`` on the first final database
   to fit the margins.
6. Write ``signoff/LEVEL.toml``, and add the level to ``handoff_levels`` in
   ``flow/handoff.mk`` and to the checks of ``flow/checks.mk`` that name the
   levels.
