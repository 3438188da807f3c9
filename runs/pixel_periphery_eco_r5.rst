==========================================================================
Run record eco-r5: the group mask ECO to a final database, signed off
==========================================================================

1. What was run
===============

Build r14 (release 1.1 rebuilt from an empty folder on this machine, run
record eco-r4) was completed: the top's repair, final, GDS and views stages
(run pp-r14). A dry run of the ECO script on the top's repaired database
gave the statement of section 2, which was committed (commit 35531a0)
before the trial. The trial is ``make eco-synth eco-cones`` and then ``make
eco-all`` in the same build folder at that commit, on twelve threads (run
eco-r5). Its change list and the frozen table's exceptions were then
generated (``make eco-frozen``, commit ad0e438), and the three sign-off
configurations and the ECO's project checks were run on build r14 and the
ECO's final database. This is a trial in a working build folder, not the
release run of release 1.2.

2. Statement before the run
===========================

The ECO script (``flow/pixel_periphery_eco/eco.tcl``) ran alone on a copy of
build r14's repaired top (``5_repair.odb``, the final database less its
fill, with the last round's extraction), on two threads:

==============================================  ===========
Dry run on build r14's repaired top             figure
==============================================  ===========
registers added                                 9
gates added (cone copies)                       298
repeaters on the placed mask wires              41
copied gates sized up for their wire            38
buffers of the net repair on estimated wires    244
release cells removed by the sweep              294
misses on the change's nets after the script    0
worst setup through the change at ss (ns)       +1.419
worst hold through the change at ff (ns)        +0.007
script run time (s)                             303
==============================================  ===========

The statement was 592 cells added by the change and 294 removed. The repair
rounds were expected to add antenna diodes on the rerouted nets (94 to 108
in the first rounds of eco-r1 and eco-r2), and up to 30 buffers and hold
cells, and to remove up to 30 diodes and buffers. The goals of the ECO's
sign-off configuration were set from it before the trial: cells added at
most 770, removed at most 340, moved at most 100; rerouted nets without a
bound, since no trial had reached a final database.

3. Build r14, top
=================

The top's repair stage ran from the start again: the session that stopped
build r14 had left the stage's database of round 2 newer than its stamp,
and the next ``make`` took it as the stage's result and went on to the
final stage. That was stopped by hand before it wrote anything. Since commit
1a420d8 a stage sets its stamp aside while it runs, so a stopped stage runs
again. The rounds read 1,067, 158, 26, 1 and 0 slew and capacitance misses,
as in build r13, and the stage ended with setup 0.781 ns and hold 0.041 ns.

=============  ===========
Stage          pp-r14 (s)
=============  ===========
floorplan      36
placement      2,617
clock tree     553
route          7,641
repair         8,166
final          402
views          82
=============  ===========

4. The ECO run
==============

===============  ===========  ===========================================================
Stage            eco-r5 (s)   What it did
===============  ===========  ===========================================================
synthesis        about 120    the patched RTL
cones            about 50     66 changed endpoints, 9 new registers, 298 gates
start            11           release final database less its fill
repair rounds    4,886        five rounds, table below
final            396          fill, netlist, extraction; setup 0.779 ns, hold 0.041 ns
GDS, views       about 450    layout and one Liberty view per corner
===============  ===========  ===========================================================

The ECO took about 5,700 s from the patched RTL to the views, against about
19,900 s for the top's stages of build r14 from synthesis to its views.

==========  ===============  =======  =====  ========  ==========  ==========  ========
Round       Misses before    Sized    Split  Buffered  Rerouted    Violations  Setup ss
==========  ===============  =======  =====  ========  ==========  ==========  ========
1 (ECO)     0                0        0      0         1,363       0           +0.781
e2          98               34       0      5         105         0           +0.777
e3          24               6        0      1         16          0           +0.778
e4          2                1        0      0         4           0           +0.779
e5          0                0        0      0         0           0           +0.779
==========  ===============  =======  =====  ========  ==========  ==========  ========

Misses before a round are read on the last round's extraction. The first
round reads the release extraction, on which the new nets' estimated wires
were repaired by the script, and routed them with no miss left for the
first extraction but the 98 of round e2, against 783 in eco-r3. The net
repair added 227 buffers in the trial (244 in the dry run, on the
repaired database before fill with its own extraction). The check round
after e5 reads 0 router violations, 0 antenna nets, 0 slew and capacitance
misses, 0 partition input hold misses, setup 0.779 ns and hold 0.041 ns.

5. Counts against the statement
===============================

``make eco-changes`` compares the cell inventories of the release and ECO
databases (fill, taps and decaps left out). Sign-off's frozen check counts
no antenna diode as a change, as its figures show:

============================  ==========  ================  ==============  =========
Cells                         statement   change list       sign-off        goal
============================  ==========  ================  ==============  =========
added                         592 + 130   627 (43 diodes)   584             770
removed                       294 + 30    305 (24 diodes)   281             340
resized (release cells)       n/a         5                 5               none
moved (release cells)         n/a         4 (2 diodes)      2               100
nets rerouted                 n/a         n/a               1,883           no bound
============================  ==========  ================  ==============  =========

Cells added, diodes aside, are 9 registers, 298 gates, 41 repeaters, 227
net repair buffers and 9 cells of the rounds. The first generated exception
list named the 26 removed and moved diodes, and sign-off failed them as
matching no change; the generator now leaves diodes out (commit ad0e438).
The rerouted nets are bounded from this figure for the release run (section
9).

6. Sign-off
===========

Each configuration ran on build r14 and the ECO's database with its own
``--out`` under the build folder, without ``--record``:

::

    SIGNOFF PASS column_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS pixel_periphery: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL pixel_periphery_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The ECO configuration passes every check but record, whose item reads
"runs/signoff.csv has no row for pixel_periphery_eco: run once with
--record": the row is written by the release run (``make signoff
RECORD=1``), which has not been run. Its frozen check passes (ports, pins,
pin order, outline, placement and clock tree unchanged apart from the listed
exceptions) and its goals pass. ECO figures: setup +0.779 ns at ss, hold
+0.041 ns, cell area 917,750 um2 (914,102 in release 1.1), 152.59 mW,
44,582 synthesized top cells, DRC and LVS clean.

A first run of the top's base configuration, with the partition's sign-off
written outside the build folder, failed levels, lvs and record (the top
could not find the partition's own passing run, and counted 44.8 mW without
the partitions); with the partition's run under ``build/signoff`` it passed.

7. Project checks on the ECO database
=====================================

``make -k eco-checks eco-reset-clear eco-reset-clear-broken eco-paths
eco-picture`` on the ECO's final database:

- Reset simulation: RTL, elaborated RTL and synthesized netlist 69 passed
  each, final netlist 34 passed; the broken slave and the uncleared
  ``GROUP_MASK`` fail as they must.
- Scan shift: 45 passed; 35 chains, chain 33 from 553 to 562 flops with the
  nine new registers, every chain keeps the release's flops in order; the
  tied scan-data case fails as it must.
- Flat timing across both levels: func ss setup +0.779 ns, hold +0.246 ns;
  func ff setup +4.031, hold +0.041; shift ss setup +1.436, hold +0.246;
  shift ff setup +6.634, hold +0.041; the unlinked case fails.
- RC correlation: ss mean 2.25%, worst -4.82%; ff mean 0.80%, worst -3.93%
  (limit 5%); the estimate 30% high fails.
- Stage margins, release stages against the ECO's routed slack, on the
  top's own list: 4 passed; global route needs 0.846 ns against 0.90
  (``u_registers.group_data[19]_reg/D``, 2.380 ns at global route, 1.534
  routed); the short list fails.
- Reset clear of the mask (``flow/pixel_periphery_eco/reset_clear.tcl``):
  FAIL at ss and ff, "no path from the mask registers to the merge inputs".
  The script's pin pattern for the merge's input registers was escaped and
  found no pin (OpenSTA warning STA-0363); it had never run on a final
  database. The pattern is corrected and the script now fails when a list
  finds other than its 8 mask outputs and 32 merge inputs, but the
  corrected check has not been run: the run was stopped at the end of the
  session. Its broken case failed for the same wrong reason, so it is not
  yet shown to fail for the right one.

8. Worst paths through the ECO's cells
======================================

``make eco-paths`` at ss: 348 ECO cells, 84 endpoints, worst setup slack
+1.726 ns through them. The ff hold report was not reached before the
session ended; the ECO's sign-off hold slack (+0.041 ns) is the release
worst, away from the change.

The picture ``runs/pictures/pixel_periphery_eco_r5.png`` (generated by ``make eco-picture``) shows the ECO's
final database with its added cells red and the places of the removed
release cells blue.

9. What is left
===============

- The corrected reset clear check and its broken case, and the ff hold
  paths through the ECO's cells, are to be run on this database.
- The rerouted nets (1,883) are to get a bound in the configuration before
  the release run.
- The release run of release 1.2 (``make signoff RECORD=1`` from a clean
  checkout with an empty build folder) has not been started; it takes more
  than one session here and will be resumed by the same command.
- ``make handoff`` from the ECO's database has not been run.
- When a target of the ECO was run in a make of its own, make twice began
  the release top's synthesis although its stamp was older than its
  netlist (``make --debug=v`` prints both facts); it was stopped each time
  before it wrote the netlist, and the ECO's targets were then run with
  ``YOSYS=/bin/false`` after the ECO's own synthesis, so that no synthesis
  could start. The cause is not found.
