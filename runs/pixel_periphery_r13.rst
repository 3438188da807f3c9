==========================================================================
Run record: build r13, runs cg-r17 and pp-r13, from an empty build folder
==========================================================================

1. What was run
===============

``make -k -j2 signoff RECORD=1`` in a clean clone of commit 04b9090, with an
empty build folder, on a machine of fifteen cores, the partition on six
threads (run cg-r17) and the top on twelve (run pp-r13). The flow of commit
04b9090 is that of commit 29782b9 (build r12); the commits between them
change documents and records only.

The run was started at 05:44 and stopped at 07:37 with the machine's
session, while the top's detailed routing had just begun. The same command
was then run again in the same clone and folder, with nothing changed in
either: the stamps kept every stage that had finished (the partition to its
views and GDS, the top's synthesis, floorplan, placement and clock tree) and
resumed the top at its routing stage, which ran again from its start. The
checks that need no final database (the reset simulation on the RTL and the
elaborated RTL, the partition's checks and sign-off) ran again in the
second call as well. No stage was run by hand and no stamp was written by
hand. The make log of each call is kept outside the repository; excerpts
are in ``excerpts/pixel_periphery_r13_signoff.txt``.

2. Partition, run cg-r17
========================

=============  ==========
Stage          Time (s)
=============  ==========
floorplan      4
placement      142
clock tree     19
route          1,904
repair         1,017
final          17
views          7
=============  ==========

Sign-off gave SIGNOFF PASS with 27 checks passing, in both calls, with the
figures of cg-r15 and cg-r16: setup +0.879 ns at ss, hold +0.083 ns at ff,
cell area 47,617 um2, 13.47 mW. The final DEF, the netlist, the abstract
LEF and the three Liberty views are byte for byte those of build r11
(cg-r15).

3. Top, run pp-r13
==================

=============  ==========  ==============================================
Stage          Time (s)    Result
=============  ==========  ==============================================
synthesis      107            netlist byte-equal to build r11's
floorplan      38          database byte-equal to build r11's
placement      2,513       DEF byte-equal to build r11's
clock tree     643         DEF byte-equal to build r11's
route          8,089       DEF byte-equal to build r11's (7,232 s there)
repair         5,714       five rounds with the counts of pp-r12 (1,067,
                           158, 26, 1 and 0 slew and capacitance misses;
                           27 partition inputs delayed in round 1), then a
                           check
final          304         then GDS; views 87 s
=============  ==========  ==============================================

The repair rounds read the same misses as pp-r12's, round by round
(1,067, 158, 26, 1 and 0 slew and capacitance misses; 45, 11 and then no
register clock slew misses; 27 partition input hold misses in round 1 and
none after), and the first round put a ``dlygate4sd1_1`` in front of the
same 27 inputs of ``u_group7`` and ``u_group0``. The final DEF, both
netlists, the abstract LEF and the Liberty views at ss and ff are byte for
byte those of pp-r12 (build r12): this build from an empty folder gives the
layout that build r12 signed off.

4. Sign-off
===========

Both levels ran the sign-off command within the same ``make signoff``, with
``--record`` (excerpt ``excerpts/pixel_periphery_r13_signoff.txt``)::

    SIGNOFF PASS column_group: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pixel_periphery: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The top's figures are given in the following table; they are pp-r12's to
the last digit that the report gives, and ``--record`` left
``signoff.csv`` as build r12 had written it.

=================================  ================
Figure                             pp-r13
=================================  ================
setup, func, ss                    +0.781 ns
hold, worst corner (ff)            +0.041 ns
cell area                          914,102 um2
power on the workload, tt          152.56 mW
static drop                        0.063% (1.14 mV)
register clock slew, tt            138.21 ps
port skew, clk_core, ss            0.386 ns
die area (bounding box)            6,177,405 um2
router violations, DRC, LVS        0, clean, clean
=================================  ================

The top's sign-off ran on four threads, and its DRC check ended last, at
3,206 s. The make log shows no failed target.

The hand-off set was then built from this build (``make handoff``, both
manifests written, status 0) and read back (``make handoff-readback``,
status 0): partition ss setup 0.879 ns, hold 0.302 ns, ff hold 0.083 ns;
top ss setup 0.781 ns, hold 0.246 ns, ff setup 4.030 ns, hold 0.041 ns;
clk_reg to clk_core hold 0.096 ns and clk_core to clk_reg hold 0.272 ns at
ff, as from build r12.

5. Project checks
=================

``make checks`` ran in the same ``make signoff``, on the final databases of
both levels, and each broken case failed as it must (the reset simulation
on a netlist with an unreset output, utilization on a wrong outline, scan
shift on a broken chain and a late scan enable, the stage margins on a
short list, the RC correlation on a perturbed estimate, flat timing with
unlinked partitions). The results are given in the following table.

=================================  ==================================================
Check                              Result
=================================  ==================================================
four-state reset simulation        passes on the RTL, Yosys's elaborated RTL and the
                                   synthesized netlist
scan shift, partition              passes: 2 chains of 346 flops (3 items)
scan shift, top, final netlist     passes: 44 items, all 35 chains
utilization                        46.00% at synthesis, 54.95% after placement
stage margins, partition           passes with the kit's list (2.17, 1.68, 0.06,
                                   0.16 ns needed against 2.45, 2.65, 1.30, 0.60)
stage margins, top (own list)      passes: 7.96, 2.74, 0.79 and 0.84 ns needed
                                   against 8.40, 2.85, 1.30 and 0.90 (first
                                   recorded as 0.68 at global route, see below)
RC correlation, partition          passes: ss mean 1.04%, worst -3.14%; ff 1.02%,
                                   -2.39%
RC correlation, top                passes: ss mean 2.45%, worst -4.78%; ff 0.82%,
                                   -3.93%
flat timing, ss                    passes in both modes: func setup +0.781 ns,
                                   hold +0.246 ns; shift setup +1.445 ns, hold
                                   +0.246 ns
flat timing, ff                    passes in both modes: func setup +4.030 ns,
                                   hold +0.041 ns; shift setup +6.664 ns, hold
                                   +0.041 ns
=================================  ==================================================

These are the figures of build r12, as the databases are. The checks have
no stamps, so the second call of make ran every one of them; the table
gives the second call's results, and the partition's checks that the first
call had already run (reset simulation, scan shift, stage margins, RC
correlation) gave the same there.

The top's global-route margin was first recorded here as 0.68 ns. The check
then read the route stage's own estimate only when that file and
``5_route_global.odb`` carried the same time stamp to the second. The
estimate is written just before the database, which takes about 0.7 s at the
top, so in builds r11, r12 and r13 the write crossed a second and the check
routed the placement again itself, without the top's layer and region
adjustments. That gave 0.68 ns, worst at
``u_merge.g_boundary[5].u_boundary.left_match[22]_reg/D`` (1.513 ns at global
route, 0.835 ns routed). A clean run of release 1.1 on another machine
wrote both within one second, read the estimate and needed 0.84 ns, worst at
``u_registers.group_data[19]_reg/D`` (2.380 ns at global route, 1.547 ns
routed). The check now always reads the route stage's estimate and fails
when it is missing or older than the tree's database. On the databases of
this build it then needs 7.96, 2.74, 0.79 and 0.84 ns, within the top's own
list. The partition's figures are unchanged, because it already read the
estimate. Build r11's figure under the corrected check was not measured,
since its final database is no longer kept.

6. Open
=======

- The top's stage margins exceed the kit's list at synthesis, placement and
  global route; the top's own list holds (section 5).
- The partition's repair rounds read the constraints before the extraction.
  On cg-r17's final database ``scripts/constraint_order.tcl`` reads what
  that costs: the ports' reference edge moves by 64 ps, the rounds read
  setup 0.815 ns where sign-off reads 0.879 ns, and the hold through a port
  up to 18 ps better than it is (worst 0.116 ns before reading again, 0.098
  ns after); the worst hold, 0.083 ns, is inside the partition.
- The views written by ``write_timing_model`` carry no derates at either
  level (``doc/integration.rst``, section 9).
- The top's route took 8,089 s here against 7,232 s in build r11 for the
  same result; the machine's speed varies between sessions.
