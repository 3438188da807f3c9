===================================================
Run record: top clock tree trials (ct-1 to ct-7)
===================================================

1. Cause
========

Run pp-r5 left 31 register clock pins between 150 and 167.5 ps of slew at tt
and 23 clock tree pins over 0.5 ns at ss. The clock tree was rebuilt on copies
of pp-r5's placed database, with the tree stage of the flow and nothing after
it, so each change could be judged in about eight minutes. The tree stage's
figures rest on the placement estimate. With the flow's first estimate they
showed only 1 clock pin over 150 ps at tt on pp-r5's own tree, against the 31
that sign-off found on the routed database. Timed with the calibrated RC of
``flow/setup/rc_calibration.list`` the same tree showed 37, so the trials were
judged with the calibrated RC.

The long nets were found in pp-r5's final database::

    clkbuf_0_clk_core         net clk_core_port39229    drv clkbuf_16  loads  2  hpwl 2121.5
    clkbuf_leaf_23_clk_core   net clknet_2_3_0_clk_core drv clkbuf_16  loads  5  hpwl 1302.8
    clkbuf_leaf_0_clk_core    net delaynet_79_clk_core  drv clkbuf_16  loads 13  hpwl 1167.4

and the spread leaves below the merge's clock gates::

    593.54 um  5 sinks  clknet_2_3__leaf_u_merge.g_group[5].g_lane[0].g_stage[2].stage_clk
    410.0  um  7 sinks  clknet_2_3_0_u_registers.request_clk

The tree builder splits the nets below a clock gate by an H-tree and stops at
15 sinks a leaf, with no clustering, so the leaf of a stage whose registers
feed two boundaries 500 um apart spans the distance between them.

2. Trials
=========

The trials are given in the following table. Clock pins are register clock
pins over 150 ps at tt, tree pins are clock tree cell pins over 0.5 ns at ss,
both placement estimates, with the estimate named in the last column.

======  ====================================================  ======  =====  ============
Trial   Change                                                Clock   Tree   Estimate
                                                              pins    pins
======  ====================================================  ======  =====  ============
pp-r5   tree of run pp-r5 (clusters of 20 within 60 um)       37      --     calibrated
pp-r5   the same                                              1       17     first
ct-1    clusters of 12 within 40 um, buffers every 100 um     --      17     first
ct-2    long tree nets repeated at 400 um, registers of       --      --     first
        spread leaves given a leaf buffer per 40 um square
        (3,814 buffers); stopped on the SRAM clock pins
ct-3    leaf buffers in boxes of 50 um from the west, only    --      --     first
        for leaves over 150 um (658 buffers)
ct-4    leaf buffer copied into each further box of 50 um,    13      5      calibrated
        new leaf buffers only on trunk nets
ct-5    repeaters placed after the copies, copy boxes of      7       3      calibrated
        100 um for leaves over 200 um
ct-6    new leaf buffers in boxes of 50 um, clkbuf_8 over 4   2       0      calibrated
        registers, clk_reg port buffer ahead of its delay
        cells
======  ====================================================  ======  =====  ============

The two pins left in ct-6 are macro clock pins (the output buffer's ``clk1``
at 155 ps and ``u_group2/clk_core`` at 154 ps), which sign-off's register
clock check does not count. The buffer distance of ct-1 changed nothing,
because the tree builder applies it only to its own H-tree segments. Trial
ct-2 stopped where the SRAM clock pins are hung on a leaf, because the search
for leaves did not pass the repeaters, and a grid of 40 um squares split tight
clusters across square edges. In ct-4 the copies lengthened their parents'
nets (0.64 ns at the copies' inputs), which ct-5 repeated. In ct-5 a box of
6 registers over 152 um on a trunk net had a clkbuf_4, and the last clk_reg
delay cell drove the wire to the tree's root (0.52 ns).

3. On run pp-r6
===============

The first tree of run pp-r6, on its own placement with the span-8 merge, had
the repeaters of ct-4 but no balance after them. They went mostly onto the
branch of the clock gates and partitions, whose root stands far from the
port, and put the gated registers up to 2.8 ns after the free ones at ss::

    -1.762 turn[0]_reg -> g_queue[3].u_queue.entry[200]_reg   (hold, ss)
    launch clock 4.785 ns, capture clock 7.606 ns

Hold repair stopped with RSZ-0064 after 166 buffers, with hold at -1.762 ns.
Run pp-r6 was stopped in detailed routing. The branches where the port's net
first splits are now measured again after the repeaters, and the early one
gets clkbuf_16 stages (trial ct-7, on pp-r6's placement)::

    clock: branch delaybuf_69_clk_core, 2578 flip-flops, mean 5.565 ns, now 7.021 ns against 7.096 ns
    clock: branch wire56319, 7444 flip-flops, mean 7.096 ns, now 7.096 ns against 7.096 ns

The tree stage's figures compare as given in the following table (flow's first
estimate, ss).

==========================  ===============  ===============
Figure                      pp-r6, first     ct-7
==========================  ===============  ===============
setup slack after the tree  -0.059 ns        -0.022 ns
hold slack after the tree   -1.762 ns        -0.171 ns
hold buffers                166              46
worst paths                 merge selection  merge selection
==========================  ===============  ===============

The paths left at the tree are the merge's candidate selection, from the
oldest stages' joined flags and the boundaries' match registers to the
index registers of stage 2, in group 4 lane 1. They are left to the
post-route repair.

4. Not checked
==============

The trials were judged on placement estimates only. Routed and extracted
clock slew comes from the runs that followed (pp-r6 and the clean rebuild).
