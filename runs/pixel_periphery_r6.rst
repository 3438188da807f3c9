==================================================================
Run record: pixel_periphery with the merge at a span of 8 (r6)
==================================================================

1. Run
======

The top was rebuilt from synthesis on eight threads with the span-8 merge, 35
scan chains and the outline of 4,070.08 x 1,517.76 um (commit 94871df),
reading the partition views of run cg-r8. Synthesis, floorplan and placement
ran under make. The first clock tree was judged and the run stopped in
detailed routing (section 3). The flow from the tree on (commit 177aa30) was
then run stage by stage from the same placement, with the set-up of commit
13cd925, which is the set-up of commit 904257c again.

2. Placement
============

Placement took 1,209 s. The timing-driven pass, repair and legalization gave
the figures of the following table (flow's first estimate, ss).

==========================  ==================
Figure                      pp-r6 placement
==========================  ==================
instances                   98,255
utilization of the core     56.5%
setup slack                 +1.714 ns
worst path                  u_output_buffer.stored[1]_reg to u_formatter.crc[15]_reg
merge's worst path          +1.88 ns (scan enable to merge registers)
scan chains                 18 of 553 to 557, 1 of 75
==========================  ==================

Scan enable and the core reset were split in two levels::

    split_fanout: core_rst_n split into 65 clusters
    split_fanout: core_rst_n above them split into 9 clusters
    split_fanout: scan_en split into 88 clusters
    split_fanout: scan_en above them split into 12 clusters

The scan shift simulation passes all 35 chains on this placement
(``scripts/scan_shift.py pixel_periphery``: 39 passed, 0 failed).

3. Clock tree
=============

The first tree put the gated registers up to 2.8 ns after the free ones at ss
and ended with hold at -1.762 ns. It and the branch balance that followed are
described in ``pixel_periphery_clock_trials.rst`` (trial ct-7). The tree stage
of the run was then::

    clock: branch delaybuf_69_clk_core, 2578 flip-flops, mean 5.565 ns, now 7.021 ns against 7.096 ns
    clock: 43 clk_core port registers, mean 6.990 ns, 5 delay cells
    setup wns (ns)               -0.022
    hold wns (ns)                -0.171

4. Global routing
=================

The route stage's first ``global_route`` (with ``-allow_congestion``) had not
finished after 75 minutes. A global route of the same database with no extra
iterations took 6 s and left 4,939 gcell overflows, on the horizontal layers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            406329        241235           59.37%             6 /  0 / 2108
    met2            554231        209353           37.77%             0 /  6 / 761
    met3            548719        259354           47.27%             4 /  1 / 1978
    met4            285411         23083            8.09%             1 /  3 / 92

The placement (picture ``pictures/pixel_periphery_units_r6.png``) shows why.
The merge, 42,330 placed cells with its buffers, is one dense band across the
middle of the south part, from about 400 to 3,000 um. Its boundaries join
neighbouring groups, its exit feeds the queues below it, and the placer drew
it together, away from groups 0, 6 and 7, whose hits cross the channel
lengthwise. The queues form a band below it and the arbiter and formatter lie
along the south edge towards the output buffer. The channel above the notch
and the west end of the south part are almost empty, and met4 carries 8% of
its capacity.

5. Global route with met1 at 0.35
=================================

Trials on copies of this run's databases (``pixel_periphery_r6_placement.rst``)
found that the clock-tree database routes globally clean with met1's
adjustment at 0.35 in place of 0.45, and that guiding the merge's groups or
limiting the density made the overflow worse. The stuck route stage was
stopped and run again from the clock tree with met1 at 0.35 (commit 321782f),
on the partition views of run cg-r8. The global route then ended with one
gcell over by one track, before and after its repair, and the global-route
estimate gave::

    setup wns (ns)                0.427
    hold wns (ns)                 0.009
    instances                    103957
    utilization (%)                58.0

The worst setup path is the turn counter into the formatter's trailer word
(+0.427 ns), then the merge's candidate selection into the index registers of
stage 2 (+0.452 ns).

6. Detailed routing
===================

Detailed routing started from that global route with 72,382 violations after
its first pass, mostly met1 and met3 shorts, and ended its passes with 26::

    Number of violations = 72382, 37184, 33775, 7739, 2080, 894, 404, 276,
                           177, 131, 53, 28, 26

After these passes 277 nets broke an antenna ratio, almost all on met3 side
area (234 of 349 pins), at a median of 568 against the limit of 400, although
the repair before routing had aimed 30% below each limit. The antenna rounds
that follow added 741, 74 and 16 diodes, and each round started the router
again from thousands of violations (25,378, 3,908 and 1,208) and ended its 12
passes higher than the last (77, 117 and 141). The stage took four hours and
ended with 141 violations (met1 spacing and shorts, met4 shorts) and one
antenna net.

7. Repair on the routed database
================================

The repair stage, with the set-up of HEAD and the partition views of cg-r10,
counted 4,076 pins over the 0.5 ns slew limit at ss (median 0.05 ns over;
1,080 on placement buffers, 890 on diodes) and hold at -0.197 ns. Its first
round sized and buffered them and sent 2,768 nets to the router, which stopped
on a register's reset pin without an access point (DRT-1231)::

    [ERROR DRT-1231] Pin u_registers.stale_event\[20\]_reg/RESET_B does not have access point

With the retry of commit 462072f the router went on, but it stayed at 14,233
violations (10,000 shorts, mostly on met1 to met3 across the merge's band)
from its tenth pass to its twentieth, and the stage was stopped. The slew
misses come from the first RC estimate, which carries about half of the
extracted wire resistance, so global-route repair saw no miss on these nets.

8. Run pp-r6c: the calibrated set-up from the tree
==================================================

The route stage was run again from pp-r6's clock-tree database with the
set-up calibrated to OpenRCX (commit 7112f89) and the partition views of
cg-r11-rc, with two new settings of the top (commits 31e1cdd and 32c3325):
slew repaired 20% below the limit on placement estimates before global
routing, and antenna repair aimed 50% below each limit. Repair before
global routing found 7,157 slew misses and added 7,288 buffers (+1.7% area).
Global routing ended with five gcells over by one track, and its estimate
gave::

    setup wns (ns)                0.138
    hold wns (ns)                -0.416
    instances                    111563
    utilization (%)                59.0

The hold miss is the merge's candidate selection at ss, from
``u_merge.g_boundary[4].u_boundary.left_match[23]_reg`` to
``u_merge.g_group[4].g_lane[1].g_stage[2].g_index.held_index[3]_reg``: its
launching register is clocked at 6.787 ns and the stage's gated clock at
9.970 ns. The tree of pp-r6, balanced on the first estimate, already put
them 2.395 ns apart (hold -0.171 ns after the tree), and the calibrated RC
adds 0.8 ns. Hold repair leaves it, since the short path is shared with a
setup-critical one. The repair rounds now give such an endpoint a delay cell
at its own pin where setup has 1.5 ns of room (commit b2e2df9). Run pp-r7,
whose tree was built on the calibrated RC from a new synthesis, ends its tree
stage with hold at +0.020 ns; whether the same skew is there was not
measured.

Antenna repair before routing added 7,322 diodes. Detailed routing then took
62 minutes and ended its 13 passes with 34 violations (met1 spacing and
shorts, met4 shorts)::

    Number of violations = 78093, 43371, 39478, 10074, 3648, 2105, 1238, 818,
                           567, 382, 179, 92, 34

After them 242 nets broke an antenna ratio, against 277 with the repair aimed
30% below the limits, so the larger margin bought little. 237 of the 242 nets
carry no diode at all, so the check on global-route guides passed them, and
their routed wires break the side-area ratio, mostly on met3 (190 of 292
pins, median ratio 551 against 400). The repair before routing therefore
misjudges these nets' side area rather than falling short of its margin. The first antenna
round added 591 diodes and started the router again from 26,217 violations.
Three rounds (591, 77 and a few more diodes) ended with 48, 60 and 72
violations and left no antenna net, and the route stage took 10,294 s in
all::

    router violations                72     (met1 12 spacing, 12 shorts; met4 48 shorts)
    antenna nets                      0
    antenna repair rounds             3

The repair stage started from this database and counted 1,125 slew and
capacitance misses and hold at -0.135 ns before its first round. In that
round the top's own ECO delayed 13 of 79 port registers, design repair found
35 slew misses on its estimate, and hold repair closed every endpoint to its
margin with 24 buffers (from -0.219 to +0.020 ns, on the route stage's
extraction), so the delay cell for left endpoints was not needed. The round's
detailed routing was running at this landing.

The detailed-routed database, before the antenna rounds and without repair,
was extracted with OpenRCX and timed with the flow SDC at all three corners::

    setup  -0.117 ns at ss   u_merge.g_boundary[3].u_boundary.right_match[3]_reg
                             to ...g_group[4].g_lane[1].g_stage[2].g_index.held_index[2]_reg
    hold   -0.129 ns at tt   ...g_boundary[4].u_boundary.left_match[23]_reg
                             to ...g_group[4].g_lane[1].g_stage[2].g_index.held_index[3]_reg
    hold   -0.028 ns at tt   col7_data[10] to u_group7
    slew   1,133 pins over 0.5 ns (756 on diodes, 147 on placement buffers),
           worst 0.59 ns over; 2 capacitance misses

The 4,076 slew misses of pp-r6 fell to 1,133, and most of those left sit on
the diodes of long nets, which the repair rounds strip before buffering. The
merge's stage 2 of group 4, lane 1 holds both the worst setup and the worst
hold path, from different boundary registers. Its gated clock arrives 0.62 ns
after the launching register of the setup path at ss and 1.52 ns after that
of the hold path at tt. Repair has not run on this database. If it cannot
close both, the candidate selection is to be pipelined inside the merge,
with the latency kept equal in every group.

On the same database the RC correlation (flow's calibrated estimate against
OpenRCX, 200 worst paths) fails at both corners::

    FAIL 200 paths at ss_100C_1v60: mean error 4.98%, worst -7.24% at
         u_merge.g_group[7].g_lane[0].g_stage[2].u_stage_gate.u_cell/SCE
    FAIL 200 paths at ff_n40C_1v95: mean error 4.15%, worst 23.82% at
         u_output_buffer.prefetch[98]_reg/D

At ss the scan enable's long nets read 4% to 7% short in the estimate, and at
ff the output buffer's SRAM read data reads up to 0.3 ns long. The database
is not final (no antenna rounds, no repair), so these figures do not decide
the check, but they show that the top needs factors of its own for the scan
enable tree and the SRAM's output pins.

9. Repair and sign-off of pp-r6c
=================================

The first start of pp-r6c's repair stage failed in legalization, because the
route stage's antenna repair had put a diode against a tie cell, which the
round had locked with every unchanged cell::

    [WARNING DPL-0011] Padding check failed (1).
     u_group1_27
    [ERROR DPL-0033] detailed placement checks failed.

Tie cells now stay free in the round's legalization (commit 5b613f8). The
second start stopped the router on a register's reset pin without an access
point, as in pp-r6, and the retry inside the same session left 2,883
violations untouched for fifteen passes, each of which took no time::

    [ERROR DRT-1231] Pin u_merge.g_boundary\[5\].u_boundary.right_match\[27\]_reg/RESET_B does not have access point
    [INFO DRT-0199]   Number of violations = 2888.   (passes 6 to 16)

This is also how pp-r6's repair ended at 14,233. A round whose router stops
on a pin now records the cell, ends its session, and is routed again in a
new session from its database before routing, with the wires of every net
on that cell removed (commits 698d8f2 and 075c907). A third start, with the
scan enable's new multicycle path counted at the capture end, asked for
12.1 ns of hold at every clk_reg register that scan_en reaches and crashed
in the hold-ECO step (reading path ends after a search had freed them). Both
were fixed (commit b6808c1): the multicycle counts launch periods, which a
small OpenSTA case confirmed for both clocks, and the step reads all path
ends first.

The fourth start ran through. Round 1 met the same reset pin in its first
router session and was routed again in a new one, which went from 4,496
violations to none in 20 passes. The rounds gave the figures of the
following table (flow's estimate on the extracted wires before each round).

==========  ============  ===========  =============  ===========  ============
Round       Misses        Hold (ns)    Nets routed    Diodes       Violations
==========  ============  ===========  =============  ===========  ============
1           1,125         -0.135       449            25           0
2           106           +0.024       28             2            0
3           41            +0.025       0              0            0
==========  ============  ===========  =============  ===========  ============

The stage took 4,424 s. Its last 41 misses sit on clock nets driven by
``clkbuf_16`` at its largest size, which the rounds leave alone. The first
sign-off run of a span-8 top (pp-r6c, 8 threads) passed every check but
three, with DRC still running when the ECO below was started::

    OPEN  electrical   11 of 19 items passed
          slew/func/ss: 39 pins over; worst clkbuf_copy_54/A 0.5351 ns (at most 0.5)
          capacitance/func/ss: 2 pins over; worst u_output_buffer.u_ram.u_sram/dout1[10] 57.81 fF (at most 27.56)
    FAIL  slack        44 of 45 items passed
          setup/func/ss: -0.098886 ns, u_merge.g_boundary[3].u_boundary.right_match[3]_reg/Q
          to u_merge.g_group[4].g_lane[1].g_stage[2].g_index.held_index[2]_reg/D; 1 of 20934 endpoints
    OPEN  clocks       13 of 16 items passed
          port_skew/func/ss/clk_core: 0.62882 ns (at most 0.5), u_merge.g_group[2].g_lane[1].data[185]_reg/CLK
          slew/func/tt: 174.29 ps (at most 150), u_merge.g_group[5].g_lane[1].data[45]_reg/CLK; 23 of 10097 pins
    PASS  lvs, routing, antenna, equiv, crossings, power, ir, gatesim, corners, macros and the rest

The 39 slew pins are the loads of two nets: ``clknet_5_0_0_clk_core_regs``
(26 leaf buffers over 268 x 129 um) and the root of the gated clock of stage
2 in group 4, lane 1 (11 loads over 326 x 351 um), each driven by one
``clkbuf_16``. The SRAM pins are two output buffer read data bits whose nets
run to distant loads. The setup miss carries four hold delay cells (5.0 ns)
that hold repair put on the shared part of the candidate selection, whose
gated clock arrives 0.63 ns after the launching boundary register. The
register clock pins over 150 ps at tt hang on ``buf_8`` repeaters of the
partition 5 trunk and on one leaf of group 5, and the late port register
hangs on a leaf below its stage's clock gate, with no earlier leaf nearby.

10. Closure ECO: run pp-r6d
===========================

The misses above were closed by rules in the top's ECO file, which the
repair stage's first round runs, and the stage was continued from its own
last database (commits 111aed5 and ef5889b)::

    eco: u_merge.g_group[2].g_lane[1].data[185]_reg/CLK 0.629 ns after the mean 7.225 ns,
         moved above its leaf buffer to clknet_0_u_merge.g_group\[2\].g_lane\[1\].g_stage\[9\].stage_clk
    eco: u_output_buffer.u_ram.u_sram/dout1[10] over its capacitance limit, sky130_fd_sc_hd__buf_4 beside the macro
    eco: u_output_buffer.u_ram.u_sram/dout1[24] over its capacitance limit, sky130_fd_sc_hd__buf_4 beside the macro
    eco: clknet_0_u_merge.g_group\[4\].g_lane\[1\].g_stage\[2\].stage_clk over the slew limit, 6 of 11 loads moved to ..._copy
    eco: clknet_5_0_0_clk_core_regs over the slew limit, 13 of 26 loads moved to clkbuf_5_0_0_clk_core_regs_copy
    eco: u_merge.g_group[5].g_lane[0].data[40]_reg/CLK at 0.160 ns, wire56279 sized to sky130_fd_sc_hd__clkbuf_16
    eco: u_merge.g_group[5].g_lane[1].data[40]_reg/CLK at 0.170 ns, wire56342 sized to sky130_fd_sc_hd__buf_12

The copy on the stage clock moves its capture edge earlier, and the new
setup repair of the rounds then took the candidate selection from -0.475 ns
in the round's own estimate to +0.110 ns by sizing 19 gates up. The first
try split each copy again within the same round (seven copies in all) and
was stopped before routing; a net is now split once per round. Three rounds
routed 87 nets (each met the reset pin of section 9 and was routed again in
a new session) and ended with no router violation, no antenna net, no slew
or capacitance miss, setup +0.218 ns and hold +0.020 ns in the flow's
timing (2,515 s). Sign-off (8 threads) then passed slack, electrical and
clocks, leaving only the two pending rows that no longer apply.

The project's own checks on the same database gave the figures below.

=====================  =====================================================
Check                  Result
=====================  =====================================================
flat timing, func ss   setup +0.218 ns, hold +0.096 ns, pass
flat timing, func ff   setup +3.829 ns, hold -0.001 ns, fail
flat timing, shift     ss pass; ff hold -0.001 ns, fail
RC correlation, ss     mean 3.12%, worst 5.94% (``link_words[31]``), fail
RC correlation, ff     mean 3.63%, worst 24.36% (output buffer prefetch), fail
stage margins          7.93, 3.02, 2.68 and 0.77 ns needed, all four fail
=====================  =====================================================

The flat hold misses are two column inputs into partition 0
(``col0_data[22]`` and ``col0_data[8]`` to ``record_data``), which the top's
timing against the partition views gives 20 ps or more. The ff correlation
miss is the SRAM read data, whose nets the check's global route detours
along the macro's edge (about 80 fF in the estimate against 10 fF
extracted, on a pin whose typical view ends at 27.6 fF and is derated by
2.29); a met3 capacitance factor of 0.88 would bring ss within 5% and keep
the partition passing, which was measured on the paths it was fitted on and
is not yet in the set-up. The stage margins measure a run whose placement
and tree were made with the first RC estimate and whose route with the
calibrated one, so they do not describe the present set-up.

11. Partition input hold: run pp-r6e
====================================

A last rule of the ECO file gives each partition input pin under 40 ps of
hold on the views a ``dlygate4sd1_1`` in front of it (commit 82d79d2). Run
pp-r6e continued pp-r6d's repair stage with it on a copy of its database::

    eco: u_group0/col_data[8] hold 0.020 ns, sky130_fd_sc_hd__dlygate4sd1_1 added
    eco: u_group7/col_data[12] hold 0.024 ns, sky130_fd_sc_hd__dlygate4sd1_1 added
    eco: u_group0/col_data[22] hold 0.025 ns, sky130_fd_sc_hd__dlygate4sd1_1 added
    eco: 8 partition inputs delayed for hold

Two rounds (788 s) routed 16 nets and ended with no router violation, no
antenna net, no slew or capacitance miss, setup +0.217 ns and hold +0.024 ns
in the flow's timing. Flat timing with the partition's netlist and
extraction (cg-r11-rc) then passed in both modes at both corners::

    PASS  flat func ff_n40C_1v95: setup 3.829 ns, hold 0.010 ns
    PASS  flat func ss_100C_1v60: setup 0.217 ns, hold 0.096 ns
    PASS  flat shift ff_n40C_1v95: setup 6.651 ns, hold 0.010 ns
    PASS  flat shift ss_100C_1v60: setup 3.021 ns, hold 0.096 ns

The sign-off run of pp-r6d with ``--record`` had passed every check up to
LVS and was stopped in DRC, so that pp-r6e, which differs from it by the
eight delay cells, is the run that is recorded.

12. Next
========

Guiding each group's lanes, exit and queue below its own partition did not
work as a placement setting (fences starved the placer, seeds were pulled
back). The congestion comes mostly from the boundaries' own wiring in the
strip under partitions 2 to 4, so the lasting fix belongs in the floorplan: a
taller channel, or the output buffer moved away from the notch corner. The
antenna rounds restart detailed routing from thousands of violations, which
doubles its time at this size; they should reroute only the nets that got a
diode. The clock tree's gated merge stages must be balanced against the
boundary registers that feed them.
