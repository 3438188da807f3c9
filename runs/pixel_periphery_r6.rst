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

5. Next
=======

The merge's lanes, exit and queue of each group should be placed below their
own partition, so that the boundaries sit between neighbours and the hits run
down rather than along, and the vertical layers carry more of the wiring.
Trials of that at placement and global route are recorded in
``pixel_periphery_r6_placement.rst``.
