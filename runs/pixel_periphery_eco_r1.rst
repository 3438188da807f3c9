==========================================================================
Run record eco-r1 to eco-r3: group mask ECO trials on the release top
==========================================================================

1. What was run
===============

The group mask of release 1.2 was carried into the routed top of release
1.1 (build r13, run pp-r13) by ``make eco-all``, in a build folder holding a
copy of build r13, not a release run of this checkout. No run reached a
final database. They are given in the
following table.

========  =======  ==========================================  ==========================
Run       Commit   Stages                                      End
========  =======  ==========================================  ==========================
eco-r1    4f97aec  cones, start, repair rounds 1 and 2         stopped in round 2
eco-r2    e3f75bb  cones, start, repair rounds 1 and 2         crashed in round 2
eco-r3    50ae655  cones, start, repair rounds 1 and e2        stopped in round e2
========  =======  ==========================================  ==========================

All three are trials: they start from the release database in that copy.
The repair stage ran on twelve threads, as the top's stages do. Its first
round applies the ECO (``flow/pixel_periphery_eco/eco.tcl``) inside its
incremental global route, then repairs and routes with the top's own rules
(register clock slew, the partition input hold rule, hold and slew repair,
antenna repair).

2. Statement before the runs
============================

The cone comparison (``flow/pixel_periphery_eco/cones.py``, 65,536 random
patterns on every cut point of both syntheses) found 66 changed endpoints and
9 new registers. It copies 298 gates of the patched synthesis and reuses
every release net whose function is unchanged. A dry run of the ECO script
on the release database, before either run, gave the counts in the
following table.

==========================================  ===========  ===========
Cells                                       eco-r1       eco-r2
==========================================  ===========  ===========
registers added                             9            9
gates added (cone copies)                   298          298
repeaters, from the placed mask wires       27           41
release cells removed (swept cones)         391          391
==========================================  ===========  ===========

Hold cells were expected only at the scan insertion, since every new path
but the chain runs through 0.6 to 2.9 mm of wire. The repair rounds were
expected to add buffers on the new long nets, estimated from the first
round of eco-r1 (27 buffers, 3 hold cells, 6 drivers resized). The goals of
the ECO's sign-off configuration are set from these figures.

3. Run eco-r1
=============

The first round applied the ECO and routed 1,123 nets again, with no router
violation. Antenna repair took four routes (38, 3, 2 and 0 nets, 108 diodes)
and the round took 89 minutes. The second round read the first round's
extraction:

::

   repair 2: 1379 slew and capacitance misses, 0 register clock slew misses,
             0 partition input hold misses, hold 0.041 ns

Among the worst were these pins:

::

   u_registers.mask_pending_reg/RESET_B    0.50    3.73   -3.23 (VIOLATED)
   _62258_/Y                               0.50    3.65   -3.15 (VIOLATED)
   turn[0]_reg/Q                           0.50    2.78   -2.28 (VIOLATED)
   group_mask[6]_reg/Q                     0.50    2.50   -2.00 (VIOLATED)

The causes were three. A reused net was taken at its driver, so the root of
the core reset tree (``_62258_``) and release registers such as ``turn[0]``
got a long new branch besides their buffer trees. The copied gates kept the
synthesis' sizes (mostly ``_1``) on wires of several hundred microns. The
first repeater of a mask bit stood a full step (540 um) from its register.
The run was stopped in the second round's repair.

4. Fix for eco-r2
=================

The ECO script of commit e3f75bb places each copied gate at the centre of
the pins that it connects to, moves every new input to the nearest net of
its signal's buffer tree, puts the first repeater beside its driver and then
one every 540 um, and sizes a copied gate up for a wire over 150 um (38
gates).

5. Run eco-r2
=============

The first round routed 1,152 nets again with no router violation, with one
antenna route (32 nets, 94 diodes), and took 28 minutes. The second round
still read 828 slew and capacitance misses and setup at -1.421 ns on that
extraction. It sized 244 drivers, split 8 nets, buffered 27 and routed 776
nets again. The picture ``runs/pictures/pixel_periphery_eco_r2_round1.png``
shows the first round's database, with the ECO's cells red and the removed
release cells blue. The copied read-back cone of ``top_data`` lies in the
southwest beside its registers, the mask registers among the request gate's
registers, and the mask AND gates along the merge's channel.

The second round stopped in its antenna repair, after its detailed route had
ended with no violation:

::

   [INFO GRT-0012] Found 30 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox()
    3# grt::RepairAntennas::setDiodeLoc(...)
   Error: repair.tcl, 81 flow/lib/repair_round.tcl stopped: child killed: segmentation violation

A round that removes antenna diodes first renames the diodes in place from
``ANTENNA_n`` to ``ANTENNA_<round>_n``, because ``repair_antennas`` crashes on
a name in use. The ECO's rounds count from 1 again on a database whose
diodes already carry the release rounds' names, so the second round's
renaming met the release's own ``ANTENNA_2_n`` (17 of them) for the same
numbers, and the first-round diodes kept their names. The round scripts are
inputs of the release's repair stage and stay as they are. The ECO needs a
driver of its own for the rounds after the first, with round names that the
release did not use; it has not been written.

The picture also shows the cause of most of the remaining misses. The blue
cells east of x = 3,000 um are the release buffers between the partitions of
groups 6 and 7 and their merge input registers. The sweep removed them before
the new AND gates' inputs looked for the nearest net of their signal, so
those gates were left on the partitions' pins, up to 1 mm away. The read-back
cone lost the release's buffers on the counter outputs in the same way.

6. Fix prepared for the next run
================================

Commit c8e009a marks the release cells that the new cones leave without
loads, places the new gates without them, moves the new inputs to the
nearest net of their signal (which may revive a marked buffer), and only then
removes what is left without loads. The new registers' input pins weigh four
times in placement, so the write multiplexers stay beside the mask registers.
A dry run of that script on the release database removes 294 cells instead
of 391 and moves 178 new inputs to a nearer net. Commit 50ae655 adds the
ECO's own round driver (``flow/pixel_periphery_eco/repair.tcl``), which names
the rounds after the first e2, e3 and on.

Run eco-r3 took both. Its first round routed 1,141 nets again with no
router violation and three antenna routes (29, 2 and 0 nets), in 45
minutes. Its second round read the first round's extraction as follows,
against eco-r2:

=====================================  ==========  ==========
Second round, on the first's wires     eco-r2      eco-r3
=====================================  ==========  ==========
release cells removed                  391         294
slew and capacitance misses            828         783
setup WNS at ss (ns)                   -1.421      +0.011
hold WNS (ns)                          +0.041      +0.041
drivers sized, nets split, buffered    244, 8, 27  250, 9, 13
nets routed again                      776         718
=====================================  ==========  ==========

Setup now holds, but the misses barely fell. They lie on the copied gates
of the register file (46 pins in ``u_registers``, 34 on the mask registers'
nets, 29 in ``u_merge``), the worst at ``u_registers.mask_pending_reg/D``
(2.11 ns, from the decode gate ``eco_42544``). The rounds resize and buffer
them, but each round takes about half an hour at the top. The run was
stopped in round e2's routing to land the work; the next step is to size
the copied gates for their placed, legalized wires before the first route,
so that the first round leaves few misses.

7. Not run
==========

A ``make eco-final`` with ``ECO_BUILD`` set on the command line, meant to run
a third trial in a folder of its own, began the release top's synthesis. It
was stopped before that wrote its netlist; only the synthesis log was
overwritten and then restored from the build's copy, and no release stage
file changed. The cause was not found, so a second ECO folder must not be
made that way.

No trial reached the ECO's final stage, so there is no ECO sign-off run, no
frozen, equivalence or timing figure, and none of the project's checks on an
ECO final database. The scan shift simulation was run on a netlist written
from eco-r1's first-round database: all 35 chains pass, and chain 33 grows
from 553 to 562 flip-flops with the nine new registers after
``cfg_addr[3]_reg``. The reset simulation passes on the patched RTL, its
elaboration and the patched synthesis (69 items each).
