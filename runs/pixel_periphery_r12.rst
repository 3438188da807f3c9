==========================================
Build r12: runs cg-r16 and pp-r12
==========================================

1. What was run
===============

``make -k -j2 signoff RECORD=1`` once in a clean clone of commit 29782b9,
on the build folder of build r11 (release 1.0, commit f3fd10d), the
partition on six threads and the top on twelve. Commit 29782b9 changes only
the post-route repair: the top's partition input hold rule
(``flow/pixel_periphery/partition_hold.tcl``) runs in every repair round
with a margin of 130 ps on the partition views, after the constraints are
read again on the extraction (``doc/flow.rst``, section 4.1, gives why),
and the top's floorplan follows the partition views' content instead of
their dates (the ``views_in`` stamp).

The stamps decided what ran again. The partition's repair stamp reads
``flow/lib/repair.tcl`` and ``flow/lib/repair_round.tcl``, so its repair
ran again (719 s) and wrote the same database, and its final, layout and
view stages did not run. The top's stages through detailed routing kept
their stamps, and its repair, final, layout, views and both sign-off runs
ran. The stamp ``build/pixel_periphery/stamps/views_in`` is new in this
commit and did not exist in build r11's folder: it was written once by
hand with ``flow/lib/stamp.py`` from the partition views of that folder and
dated before the top's floorplan database, so that make did not take its
absence for a new view. This run is therefore not a build from an empty
folder; its partition and the top's stages through routing are those of
build r11.

Before the run, the partition's repair, final and view stages of this
commit were run on a copy of build r11's partition folder: the final DEF,
the netlist, the abstract LEF and the three Liberty views came out byte for
byte the same (the extractions and the repair DEF differ only in the date
of their headers).

2. Partition, run cg-r16
========================

Repair ran three rounds and a check with the counts of cg-r15 (69, 5 and 1
misses; 73 nets routed again). Sign-off gave SIGNOFF PASS with 27 checks
passing (the lock, frozen, rebuilt, levels, goals, faults and record checks
not applicable), with cg-r15's figures: setup +0.879 ns at ss, hold
+0.083 ns at ff, cell area 47,617 um2, 13.47 mW. ``--record`` left the
partition's rows of ``runs/signoff.csv`` unchanged.

3. Top, run pp-r12
==================

=============  ==========  ==============================================
Stage          Time (s)    Result
=============  ==========  ==============================================
repair         7,028       four rounds that changed the database, a fifth
                           that found nothing, and a check: no router
                           violation, antenna net, slew, capacitance,
                           clock slew or partition input hold miss; setup
                           +0.781 ns, hold +0.041 ns in the flow's timing
final          377         then GDS; views 68 s
=============  ==========  ==============================================

The top's ECO file ran in the first round with pp-r11's results (816 strap
and via shapes removed, five port registers moved to earlier leaves, the
two partition outputs buffered, one clock buffer copied). The rounds are
given in the following table (misses as read at the start of each round).

=====  =========  ==========  ==========  =======  ========  ========  ======
Round  Slew, cap  Register    Partition   Drivers  Buffers   Inputs    Nets
       misses     clock       input hold  sized    added     delayed   routed
                  misses      misses
=====  =========  ==========  ==========  =======  ========  ========  ======
1      1,067      45          27          166      35        27        562
2      158        11          0           21       10        0         72
3      26         0           0           6        4         0         19
4      1          0           0           0        1         0         2
5      0          0           0           0        0         0         0
=====  =========  ==========  ==========  =======  ========  ========  ======

In the first round the partition input hold rule read 27 pins of
``u_group7`` and ``u_group0`` under 130 ps on the views, from
``u_group7/col_data[11]`` at 0.053 ns (pp-r11's flat miss) to
``u_group0/col_data[0]`` at 0.129 ns, every one with over 1 ns of setup
slack, and put a ``dlygate4sd1_1`` in front of each. No later round read a
pin under the margin. On the final database, read with ff alone and the
``func`` constraints (``scripts/partition_input_hold.tcl``), the lowest
partition input is ``u_group7/col_data[9]`` at 0.136 ns on the view, and
``u_group7/col_data[11]`` has 0.168 ns.

4. Sign-off
===========

Both levels ran the sign-off command within the same ``make signoff``, with
``--record`` (excerpt ``excerpts/pixel_periphery_r12_signoff.txt``)::

    SIGNOFF PASS column_group: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pixel_periphery: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The top's figures are given in the following table, with pp-r11's beside
them.

=================================  ================  ================
Figure                             pp-r12            pp-r11
=================================  ================  ================
setup, func, ss                    +0.781 ns         +0.767 ns
hold, worst corner (ff)            +0.041 ns         +0.041 ns
cell area                          914,102 um2       913,841 um2
power on the workload, tt          152.56 mW         152.55 mW
static drop                        0.063% (1.14 mV)  0.063% (1.14 mV)
register clock slew, tt            138.21 ps         138.05 ps
port skew, clk_core, ss            0.386 ns          0.387 ns
router violations, DRC, LVS        0, clean, clean   0, clean, clean
=================================  ================  ================

Cell area grew by 261 um2, of which the 27 delay cells take 236 um2
(8.76 um2 each). The top's sign-off ran on four threads, and its DRC check
ended last, at 3,070 s.

5. Project checks
=================

``make checks`` ran in the same ``make signoff`` on the final databases of
both levels, and make ended with status 0: every check passed and every
broken case failed as it must. The results are given in the following
table.

=================================  ==================================================
Check                              Result
=================================  ==================================================
four-state reset simulation        passes on the RTL, Yosys's elaborated RTL and the
                                   synthesized netlist (58 items each)
scan shift, partition              passes: 2 chains of 346 flops (3 items)
scan shift, top, final netlist     passes: 44 items, all 35 chains
utilization                        46.00% at synthesis, 54.95% after placement
stage margins, partition           passes with the kit's list (2.17, 1.68, 0.06,
                                   0.16 ns needed against 2.45, 2.65, 1.30, 0.60)
stage margins, top (own list)      passes: 7.96, 2.74, 0.79 and 0.84 ns needed
                                   against 8.40, 2.85, 1.30 and 0.90 (0.68 at
                                   global route as first recorded, see the note
                                   below the table of run record r13)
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

Flat timing at ff now gives hold +0.041 ns over all paths, the top's own
worst hold, against pp-r11's -0.005 ns at ``u_group7/record_data[11]_reg/D``;
the flat report's 30 worst hold paths end at no partition pin.

6. Open
=======

- This build reused build r11's partition and the top's stages through
  routing by their stamps, with one stamp written by hand (section 1). A
  build of this commit from an empty folder has not been run.
- The top's stage margins exceed the kit's list at synthesis, placement and
  global route (7.96, 2.74 and 0.84 ns needed against 2.45, 2.65 and 0.60);
  the top's own list holds.
- The partition's repair rounds read the constraints before the extraction,
  as the top's did before this commit; changing that rebuilds the signed-off
  partition.
- The views written by ``write_timing_model`` carry no derates at either
  level (``doc/integration.rst``, section 9).
- The unit picture ``pictures/pixel_periphery_units_r12.png`` is drawn from
  pp-r12's final database and shows pp-r11's placement (merge 47,566 cells,
  hit queues 8,778, arbiter 3,134, formatter and output buffer 1,808,
  register port 7,295, time base 303, trees 5,050). The 27 delay cells sit
  in the strip just north of ``u_group0`` and ``u_group7`` (24 in the row at
  1,501.44 um and 3 at 1,504.16 um, the partitions ending at 1,500.32 um),
  between the column pins and the partitions' inputs.
