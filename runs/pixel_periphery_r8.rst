=====================================================================
Run record: the make-built top's stage gaps and their fixes (r8)
=====================================================================

1. Stage gaps of run pp-r7b
===========================

Run pp-r7b is the top built by make (pp-r7) with the calibrated set-up, and
its stage-margins check was run on its final database at ss in the func
mode. Every stage overstated the routed slack by more than its margin, as
the following table gives.

==========  ============  ==========  ==========================================================
Stage       Needed (ns)   Margin      Worst endpoint (stage slack, routed slack)
==========  ============  ==========  ==========================================================
synthesis   8.86          2.45        ``u_registers.group_data[20]_reg/D`` (9.097, 0.234)
placement   3.48          2.65        ``u_merge.g_group[3].g_lane[0].partner[9]_reg/D`` (4.566, 1.091)
tree        2.33          1.30        ``u_output_buffer.prefetch[12]_reg/D`` (2.743, 0.415)
global      1.05          0.60        ``u_merge.g_boundary[4].u_boundary.left_match[17]_reg/D`` (2.269, 1.216)
==========  ============  ==========  ==========================================================

Each of the 200 endpoints was timed again through the same pins in every
stage's database, and its gap was split into launch and capture clock
latency, cell delay, wire delay and the cells that later stages added. The
three largest terms were made by the flow, not by the estimates.

- Strings of ``buf_1`` cells, added by the slew repair ahead of global
  routing. It aimed at 0.40 ns (a margin of 20%), which the single-size
  ``a222oi_1`` register read gates cannot reach (up to 0.42 ns of rise at
  ss), so buffers were put one behind another: 4,929 of the final cells
  first appear at global route, in 926 strings of three or more, the
  longest of 22. The routed worst path (-0.558 ns) carries 21 of them in
  130 um, 3.94 ns in all.
- One delay gate (``dlygate4sd3_1``, 1.33 ns at ss) that hold repair after
  the tree put at the root of the ``turn[1]`` fanout tree, for a single
  gated-clock endpoint at ff that now has 0.408 ns of hold slack. It lies on
  105 of the 200 paths, because hold repair kept no setup margin.
- Clock skew that only the tree shows. The merge's gated branches arrive
  about 2 ns late, and the partitions' clock pins are reached 1.5 to 2.1 ns
  after the source while their views insert 2.59 to 2.69 ns, so partition
  outputs launch 0.5 to 1.4 ns after the top's registers.

The first two were removed in the flow (section 4). A repair of pp-r7b's
routed database with the setup repair and ECO rules of commit d6b7478 (run
pp-r7c) could not repair the -0.563 ns path in its first round, since the
buffer string is the path, and the run was stopped.

2. Read data detour at the output buffer
========================================

The top's RC correlation at ff failed on five read data nets of the output
buffer SRAM. The check times the stored global-route guides of the final
database, and those are the route stage's own, so the detour was in the
flow's global route. The read pins lie in a gcell row that the SRAM's met2
and met4 obstructions leave without a crossing to the row above (0 of 15
met2 and 0 of 7 met4 tracks over 98 columns), while met3 and met1 in that
row stay open. Nets that lost the few crossings at the bank's corners ran
along the row to a corner and back (462 um of guide for a 52 um route on
``dout1[2]`` in run pp-r6e), and their estimate carried about 80 fF against
10 fF extracted.

met1 and met3 are now closed along that row over the bank's width in the
top's global-route settings, which the route stage, the repair rounds and
the check all read. A fresh global route of pp-r6e's final placement then
gave the results of the following table. Detailed routing with the setting
has not been run yet.

=============================  =================  ==================  ==================
Global route                   Excess guide (um)  ff mean / worst     ss mean / worst
=============================  =================  ==================  ==================
stored guides of pp-r6e        n/a                3.63% / 24.36%      3.11% / 5.93%
fresh, without the setting     2,808              5.14% / 28.98%      3.17% / 6.66%
fresh, with the setting        -90                2.16% / 8.56%       3.15% / 6.65%
=============================  =================  ==================  ==================

With the setting, no SRAM path is over 5%. The ff figure is then set by
three column input paths into the partitions (``col4_valid`` to
``u_group4/col_valid``: 0.080 ns extracted, 0.087 ns estimated, slack
6.56 ns), whose 3 um nets get a whole gcell of guide in the estimate
(2.8 fF of wire against 0.5 fF). That miss stands.

3. Partition builds with the top's settings
===========================================

The met3 capacitance factor of 0.88, fitted for the top, was first put in
the set-up, where both levels read it. Two clean builds of the partition
with it failed detailed routing, as the following table gives. Run cg-r11-rc,
without it, routed with no violation.

===========  =================================  ============  ================  ===============
Run          Settings                           Threads       After first pass  After antennas
===========  =================================  ============  ================  ===============
cg-r11-rc    set-up as calibrated               6             0                 0
cg-r12       met3 x0.88 in the set-up           8             660               2,115
cg-r12b      as cg-r12, hold with setup margin  6             686               1,472
===========  =================================  ============  ================  ===============

Most of cg-r12's violations are shorts on met1 to met4 in one patch over
the upper part of the bank (x 300 to 425 um, y 450 to 550 um). The
partition's standard cells fill 82.6% of its free rows, so its
routing turns on small changes in placement, and the factor was moved into
the top's settings. The partition keeps the calibrated set-up and the flow
of its signed-off run, and each level runs on a pinned thread count.

4. Flow changes
===============

The changes of the following table were made for the next top build.

=================================================  ============================================
Change                                             Reason
=================================================  ============================================
pre-route slew repair at 10% at the top            20% strung buf_1 cells (5,514 added on
                                                   pp-r7b's tree database, 3,633 driving only
                                                   the next); 10% added 739 (32 in strings)
                                                   and left the same 71 pins over the limit
hold repair keeps the stage's setup margin at      the delay gate at the ``turn[1]`` tree root
the top, after the tree and at global route
met1 and met3 closed along the read-pin row        section 2
met3 capacitance x0.88 at the top only             top clock trunks on met3 (rc correlation
                                                   record, section 6); section 3
stage threads pinned: six for the partition,       the detailed router's result follows the
eight for the top                                  thread count
=================================================  ============================================

A clean ``make -j2 signoff`` also stopped twice in its first minute. Flat
timing found its inputs when make started, so it ran before the partition
had views, and the case that must fail the utilization check was matched by
an old figure. Both were fixed, and the scan shift checks now wait for the
final databases.

5. Clock balance trial ct-7
===========================

A change of the top's tree script removes the tree builder's 68 delay
buffers and then brings each clock gate's registers and each partition pin
(with the view's 2.688 ns of insertion at ss) to the latest group, with delay
cells in front of the gate or pin. On pp-r7b's placement at the tree stage
it put every gate's mean within -0.10 to +0.19 ns of the ungated registers
(-0.97 to +1.42 ns before), and the partitions' internal arrival within
-0.07 to +0.14 ns of them, for 1,111 more cells and 0.94 ns more latency.
It left the 71 clock pins over 0.5 ns at ss and the 15 register clock pins
over 150 ps at tt as they were. On run pp-r8's placement, with the rest of
that run's flow, it gave the figures of the following table.

==============  ==================  ==================  ==========  ===========
Stage           pp-r8 setup, hold   ct-7 setup, hold    Cells       clk_core
==============  ==================  ==================  ==========  ===========
tree            +1.165, +0.043      +1.365, +0.028      +1,185      +1.10 ns
global route    +1.180, -0.014      +1.216, +0.032      +1,380
==============  ==================  ==================  ==========  ===========

The gain at global route is 0.036 ns of setup and 0.046 ns of hold, for a
tree 1.1 ns longer, so the change was not taken into the flow. It was not
routed.

6. Build r8 by make
===================

``make column_group-all`` was started in a clean checkout of commit 3e540b0
with an empty build folder (run cg-r13). The partition stages ran on six
threads, and every stage's database, the final DEF and the three Liberty
views came out byte for byte equal to run cg-r11-rc's. The checkout was then
moved to commit ac28b3b, which changes only the top's thread count and
records, and ``make -k -j2 signoff RECORD=1`` was started in it. No partition
stage ran again. The partition's sign-off gave::

    figures: cell_area_um2=47617 wire_length_um=2.0659e+05 power_mw=13.469 setup_slack_ns=0.87882 hold_slack_ns=0.082931
    SIGNOFF PASS column_group: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

Its stage margins passed at all four stages, and the top (run pp-r8) was
built from synthesis on twelve threads. The top's placement took 1,252 s and
its tree 286 s. After the tree the flow read setup +1.165 ns and hold
+0.043 ns at ss, where pp-r7 read -1.305 ns.

The top's route stage took 4,460 s (8,421 s for pp-r7b on seven threads).
Detailed routing ended its first passes at 20 violations, and three antenna
rounds inserted 574, 49 and a few more diodes, leaving 56 router violations
and no antenna net. The repair stage took 3,898 s in five rounds, which went
from 1,059 slew and capacitance misses to 106, 20, 2 and 12, and ended with
no router violation, no antenna net, two misses, setup +0.892 ns and hold
+0.045 ns in the flow's timing. The final stage, GDS and views followed,
and the top's sign-off gave::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 2 pins over; worst _43108_/B 0.5262 ns (at most 0.5), _43106_/Y 0.5261 ns (at most 0.5)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 168.25 ps (at most 150), u_merge.g_group[7].g_lane[0].data[101]_reg/CLK; 13 of 10097 pins over
    SIGNOFF FAIL pixel_periphery (not signed off): 27 passed; failed: clocks, electrical

Setup is +0.892 ns at ss and hold +0.045 ns, DRC and LVS are clean, and the
power on the workload is 152.55 mW. The project's checks on the build gave
the results of the following table (excerpt
``excerpts/pixel_periphery_r8_signoff.txt``).

=================================  ==================================================
Check                              Result
=================================  ==================================================
scan shift, top, final netlist     44 passed, 0 failed
flat timing, func and shift        passes at ss and ff, setup +0.892 ns, hold +0.008 ns
RC correlation, top, ff            passes, mean 0.48%, worst -4.15%
RC correlation, top, ss            fails, mean 1.94%, worst -5.78% (a merge scan
                                   enable pin, estimate short)
stage margins, top, kit's list     fails, 7.97, 2.71, 0.83 and 0.86 ns needed
stage margins, top, own list       passes with 8.40, 2.85, 1.30 and 0.90 ns,
                                   fitted on this run
reset simulation, utilization      pass
=================================  ==================================================

The two failing sign-off checks are the classes that the top's ECO rules
closed on pp-r6e. The 13 register clock pins lie on merge leaves whose
driver the rule found at its largest size (eight of them at 0.140 to
0.170 ns in the flow's report), so a copy at the same depth, as the rule
does for overloaded clock nets, is the next step. The slow net
``_43106_`` came back in the last repair round after the fourth had fixed
it. Neither was mended in this session, so the build is not signed off.
The met3 factor that brought ff within the limit leaves one ss path 5.78%
short, so the factor was not refitted either.
