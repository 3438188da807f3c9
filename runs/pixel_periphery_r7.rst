==================================================================
Run record: both levels by make with the calibrated set-up (r7)
==================================================================

1. Run
======

``make signoff`` was started on six threads in a clean clone of commit
31e1cdd with an empty build folder. The partition was built and signed off
first. Its sign-off failed only the record check, because the clone's
``runs/signoff.csv`` still held run cg-r10's figures. Every figure equalled
run cg-r11-rc's, built at commit 345670e on the same thread count::

    cell_area_um2=47617 wire_length_um=2.0659e+05 power_mw=13.469
    setup_slack_ns=0.87882 hold_slack_ns=0.082931
    SIGNOFF FAIL column_group (not signed off): 28 passed; failed: record

The clone was brought to commit e8ff335, which records cg-r11-rc, and make
was started again. No partition stage ran again, the partition's sign-off
passed, and the top was built from synthesis. The clone was moved on to
commits 32c3325 and b2e2df9 before the top's route and repair stages began,
which change only those two stages.

2. Top synthesis, placement and tree
====================================

Synthesis gave the netlist of run pp-r6 again, byte for byte (44,510 cells).
Placement with the calibrated RC took 1,816 s. It adds about 7,300 more
instances of repair than pp-r6's placement with the first estimate, as the
partition did. The tree took 871 s. The stages gave the figures of the
following table (flow's estimate, ss for setup).

==========================  ==============  ==============  ==============
Figure                      pp-r6 place     pp-r7 place     pp-r7 tree
==========================  ==============  ==============  ==============
instances                   98,255          105,528         111,156
utilization of the core     56.5%           58.3%           59.7%
setup slack                 +1.714 ns       -0.692 ns       -1.305 ns
hold slack                  -1.026 ns       -1.020 ns       +0.020 ns
==========================  ==============  ==============  ==============

Every setup miss of pp-r7's placement and tree is the scan enable input
into the partitions of the far east end (``scan_en`` to ``u_group7``,
``u_group6``, ``u_group5`` and ``u_group4``) and into two exit gates of the
merge. The flow SDC leaves the scan enable free and times it against
``clk_core`` as the shift mode's budget, so repair after global routing is
to buffer it. Hold after the tree is clean in the estimate, its worst path a
queue's input register into its entries at ff.

3. Route stage
==============

Repair before global routing found 3,559 slew misses against the 20% margin
and added 5,514 buffers (+0.9% area), and repair after global routing found
168 more. Its setup repair then ran for more than an hour on the scan enable
paths, since on global-route parasitics each move routes the changed nets
again. It started from -1.902 ns with 370 endpoints under the margin of
0.60 ns, all on the scan enable::

    0* |   0 |   0 |   0 |   0 |   0 | +0.0% | -1.902 | -404.6 | -30.4 | 370 | u_group7/scan_en

The step ended after 1 h 50 min of the route stage with every setup miss
still on the scan enable, and the stage went on into detailed routing, where
the session's stop ended it::

    setup wns (ns)               -2.218
    hold wns (ns)                 0.019
    instances                    117148
    utilization (%)                60.4

4. Cause and next step
======================

The flow SDC times ``scan_en`` as an input with 2.5 ns of the func period,
the same share of the cycle that the tester's 10 ns takes of the 50 ns shift
period. Neither sign-off mode times it, because both hold it by case
analysis, and on silicon it changes only at the shift period. With the
calibrated RC, the two-level scan enable tree from the west edge to
partition 7, about 4 mm, reads about 2 ns late against that budget, and
repair spends the global-route step on it. Timing the scan enable at the
shift period in the flow needs a multicycle path inside ``clk_core``, which
must come with a proof or a testbench assertion that it changes only at
that period, so it was not added in this run.

The flow SDC now times ``scan_en`` from its pin over two func periods, with
the tester's 10 ns of input delay, because the tester changes it only at a
falling edge of the shift clock. The scan shift simulation asserts that
protocol at every change of ``scan_en`` and fails on a change 5 ns before a
rising edge (commit 5b613f8). Counted at the capture end, the multicycle
moved the hold check into clk_reg registers by a whole clk_reg period, so
both counts are in launch periods (commit b6808c1). On pp-r7's global route
every setup miss above gains 5 ns by it.

5. Run pp-r7b: pp-r7 continued from its global route
====================================================

Run pp-r7b takes pp-r7's global-route database and goes on with the route
stage from there (a restart point added in commit 5b613f8), then repair,
final, GDS and views, on seven threads with the flow of commit 075c907.
Detailed routing went from 75,701 violations to 69 in its passes, and three
antenna rounds inserted 536, 40 and 4 diodes. The route stage took 8,421 s
and ended with 105 router violations and one antenna net. Its repair stage
started from 581 slew and capacitance misses at ss and hold +0.053 ns, half
of pp-r6c's misses. Its rounds, made with the stage before its setup repair
and the top's ECO rules were added, gave the figures of the following table
(flow's timing on the extraction before each round; the run was paused for
an hour while pp-r6d and pp-r6e were signed off).

==========  ============  ===========  ===========  =============
Round       Misses        Setup (ns)   Hold (ns)    Nets routed
==========  ============  ===========  ===========  =============
1           581           -0.563       +0.053       324
2           128           -0.559       +0.024       42
3           95            -0.559       +0.025       6
4           90            -0.558       +0.025       2
5           89            -0.558       +0.025       0
==========  ============  ===========  ===========  =============

Its router ended every round without a violation, and no antenna net was
left. The 89 misses left include the diodes of long nets (0.58 ns at ss),
and which of them the ECO rules of pp-r6d would close was not checked. Its
setup miss was not repaired, since these rounds had no setup repair, and its
path was not read. The final stage and the GDS were made, and the run was
not signed off.
