=====================================================================
Run record: build r11, the release run of release 1.0
=====================================================================

1. What was run
===============

``make -k -j2 signoff RECORD=1`` was run once in a clean clone of commit
f3fd10d, the release candidate, with an empty build folder, on a machine of
fifteen cores. The partition was built on six threads (run cg-r15) and the
top on twelve (run pp-r11), from synthesis to sign-off and the project's
checks, with no stage run by hand and no file changed during the run. The
candidate differs from build r9's top (commit 544fe10) only in the top's
ECO file: a ``buf_8`` beside the partition's pin on a partition-driven net
over the slew limit, and a partition input hold margin of 80 ps where setup
leaves 1 ns (commit 8a486ab). An earlier build (r10, at 544fe10) was lost
with its machine before the top had left detailed routing, and nothing of it
is recorded.

2. Partition, run cg-r15
========================

The partition came out with the figures of cg-r13 and cg-r14: route
1,302 s, repair 832 s (three rounds, 73 nets routed again, no router
violation, antenna net, slew, capacitance or clock slew miss), and sign-off
gave SIGNOFF PASS with 27 checks passing (the lock, frozen, rebuilt,
levels, goals, faults and record checks not applicable: no lock is beside a
clean clone, and ``--record`` writes the record). Its sign-off figures equal
those of cg-r11-rc that ``runs/signoff.csv`` already holds, so the record
left the file unchanged for the partition: setup +0.879 ns at ss, hold
+0.083 ns at ff, cell area 47,617 um2, 13.47 mW on the workload, static drop
0.049%, 2,430 logic cells. The RC correlation passes (ss mean 1.04%, worst
-3.14%; ff 1.02%, -2.39%), the stage margins pass with the kit's list (2.17,
1.68, 0.06 and 0.16 ns needed against 2.45, 2.65, 1.30 and 0.60), and the
scan shift passes through both chains of 346 flops. Each of these checks was
also seen to fail on its broken case in the same run.

3. Top, run pp-r11
==================

The top's synthesis, placement, tree and global route came out with
pp-r9's figures (tree: setup +1.165 ns, hold +0.043 ns; global route:
+0.703 ns, +0.054 ns), and its detailed route ended, as pp-r9's, with 83
router violations and one antenna net after three antenna rounds, which the
repair stage routes again. The stage times on this machine are given in the
following table (pp-r9's machine was faster: placement 1,496 s, route
4,024 s, repair 3,118 s).

=============  ==========  ==============================================
Stage          Time (s)    Result
=============  ==========  ==============================================
floorplan      33          utilization 46.00% at synthesis
place          2,272       as pp-r9
tree           514         setup +1.165 ns, hold +0.043 ns
route          7,232       83 router violations, one antenna net
repair         6,283       three rounds and a check (below), no router
                           violation, no slew, capacitance or clock
                           slew miss, setup
                           +0.767 ns, hold +0.041 ns in the flow's timing
final          274         then GDS; views 78 s
=============  ==========  ==============================================

The top's ECO file ran in the first round, and its log gives::

    eco: 816 strap and via shapes removed over column pins, 64 nets to route again
    eco: 79 port registers, 0 delayed, 5 moved to earlier leaves
    eco: 0 SRAM outputs buffered
    eco: u_group5/cfg_rdata[16] drives place69273/A over the slew limit, sky130_fd_sc_hd__buf_8 beside the partition
    eco: u_group5/hit1_time[3] drives place69158/A over the slew limit, sky130_fd_sc_hd__buf_8 beside the partition
    eco: 2 partition outputs buffered
    eco: 1 clock buffers copied
    eco: 0 partition inputs delayed for hold

The new partition output rule buffered pp-r9's one sign-off miss
(``cfg_rdata[16]`` of ``u_group5``) and one more net of the same partition
that the first round read over the limit. The partition input hold rule
found no pin under 80 ps (section 5 gives why). The rounds are given in the
following table (misses as read at the start of each round, at ss).

=====  ===============  ================  ========  ==========  ==========
Round  Slew, cap        Register clock    Drivers   Buffers     Nets
       misses           misses            sized     added       routed
=====  ===============  ================  ========  ==========  ==========
1      1,067            45                166       35          508
2      175              11                23        10          76
3      42               0                 7         3           20
4      0                0                 0         0           0
=====  ===============  ================  ========  ==========  ==========


4. Sign-off
===========

Sign-off ran on each level within the same ``make signoff``, with
``--record`` (excerpt ``excerpts/pixel_periphery_r11_signoff.txt``)::

    SIGNOFF PASS column_group: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pixel_periphery: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The top's figures are given in the following table, with pp-r9's beside
them.

=================================  ================  ================
Figure                             pp-r11            pp-r9
=================================  ================  ================
setup, func, ss                    +0.767 ns         +0.793 ns
hold, worst corner (ff)            +0.041 ns         +0.042 ns
cell area                          913,841 um2       913,758 um2
power on the workload, tt          152.55 mW         152.56 mW
static drop                        0.063% (1.14 mV)  not recorded
register clock slew, tt            138.05 ps         under 150 ps
port skew, clk_core, ss            0.387 ns          not recorded
slew over 0.5 ns at ss             none              2 pins, 0.6305 ns
router violations, DRC, LVS        0, clean, clean   0, clean, clean
=================================  ================  ================

``runs/signoff.csv`` now holds the release run's figures for both levels
(the partition's equal those it held). The sign-off of the top took 66 minutes on four threads, and its DRC check
ended last, at 3,954 s.

5. Project checks
=================

``make checks`` ran in the same ``make signoff`` on the final databases of
both levels. Its results are given in the following table; each check's
broken case failed as it must.

=================================  ==================================================
Check                              Result
=================================  ==================================================
four-state reset simulation        passes on the RTL, Yosys's elaborated RTL and the
                                   synthesized netlist (58 items each)
scan shift, partition              passes: 2 chains of 346 flops
scan shift, top, final netlist     passes: 44 items, all 35 chains
utilization                        46.00% at synthesis, 54.95% after placement
stage margins, partition           passes with the kit's list (2.17, 1.68, 0.06,
                                   0.16 ns needed against 2.45, 2.65, 1.30, 0.60)
stage margins, top (own list)      passes: 7.95, 2.74, 0.79 and 0.69 ns needed
                                   against 8.40, 2.85, 1.30 and 0.90
RC correlation, partition          passes: ss mean 1.04%, worst -3.14%; ff 1.02%,
                                   -2.39%
RC correlation, top                passes: ss mean 2.44%, worst -4.78%; ff 0.80%,
                                   -3.89%
flat timing, ss                    passes in both modes: func setup +0.767 ns,
                                   hold +0.155 ns; shift setup +1.453 ns
flat timing, ff                    fails in both modes: hold -0.005 ns at
                                   ``u_group7/record_data[11]_reg/D``
=================================  ==================================================

The flat hold miss is pp-r9's, on the same pin and by the same 5 ps. Its
path enters at the column port ``col7_data[11]`` (input delay 0 at the mean
clock arrival, 2.342 ns at ff in flat timing), passes the top's input buffer
and, inside the partition, a ``dlygate4sd3_1`` and a ``buf_2`` (0.432 ns),
and is captured at 2.831 ns of clock latency, 0.038 ns of hold time
negative. Read on the partition's ff view at the top, the same pin
``u_group7/col_data[11]`` has 0.052 ns of hold, and five more pins of
``u_group7`` and ``u_group0`` lie under the rule's 80 ps (0.067 to 0.078 ns),
the same in a session with ff alone and the func constraints, with ff alone
and the flow's, and with all three corners and the flow's
(``scripts/partition_input_hold.tcl`` on pp-r11's final database). The rule
in the first repair round read none of them under 80 ps, so the round's
later changes (five port registers moved to earlier leaves, a clock buffer
copied, and the clock slew repair of rounds 1 and 2) moved these pins'
hold by at least 28 ps, and the view reads 57 ps more than flat timing on
this path. The rule runs only in the first round; it must run in the last
round as well, after the clock changes, with its margin of 80 ps, which
covers the 57 ps.

6. Open
=======

- The partition input hold rule of the top's ECO file must run in the last
  repair round as well, after the clock changes, with its margin of 80 ps
  (section 5); flat timing at ff misses by 5 ps until then.
- The top's stage margins exceed the kit's list; the top's own list holds.
- The routed picture of this run is pp-r9's (the route stage is the same);
  the unit picture ``pictures/pixel_periphery_units_r11.png`` is drawn from
  pp-r11's final database. It shows the merge (47,563 cells) as one band
  across the south part under the partitions, the hit queues in a row
  along its south edge, the arbiter below them, the formatter and output
  buffer control beside the output buffer SRAM at the notch, and the
  register port in the southwest corner by the AXI pins on the west edge.
  Data flows from the partitions south through the merge to the queues,
  then east along the south edge to the output buffer. The next move would
  be the output buffer away from the notch corner, or a taller channel for
  the merge, so that its band is less dense.
