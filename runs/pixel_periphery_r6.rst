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

The antenna repair that follows reroutes with its diodes. Its first round
started again from 25,378 violations and was at 154 after nine passes when
this record was written, so the run has no routed database, extraction,
repair or sign-off yet. The met1 setting of 0.35 therefore routes, slowly and
not yet clean.

7. Next
=======

Guiding each group's lanes, exit and queue below its own partition did not
work as a placement setting (fences starved the placer, seeds were pulled
back). The congestion comes mostly from the boundaries' own wiring in the
strip under partitions 2 to 4, so the lasting fix belongs in the floorplan: a
taller channel, or the output buffer moved away from the notch corner. The
antenna rounds restart detailed routing from thousands of violations, which
doubles its time at this size; they should reroute only the nets that got a
diode.
