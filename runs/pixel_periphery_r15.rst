==========================================================================
Run record r15: the supply grid fed where the chip meets it
==========================================================================

1. What was run
===============

Build r15 is made on a new machine from an empty build folder by ``make
column_group-all pixel_periphery-all`` in the checkout of commit 8c5440e
(six threads for the partition, twelve for the top). It changes release
1.1's supply grid and adds checks after routing. The RTL, constraints and
every other stage setting are release 1.1's.

=========  ===============  ==============================================
Run        Level            Content
=========  ===============  ==============================================
cg-r19     column_group     9 um north band straps, to GDS and views,
                            signed off in the same session
pp-r15     pixel_periphery  release 1.1's 5 um south straps, stopped after
                            placement for the drop estimate
pp-r16     pixel_periphery  12 um south straps, from the floorplan on
=========  ===============  ==============================================

2. Cause
========

Sign-off's drop analysis feeds a net at its block pins. Both levels' grids
define every met5 strap as a pin over its whole length, so release 1.1 was
fed along each strap (0.049% at the partition, 0.063% at the top). The
chip meets the straps only at the west edge, and at the east edge of the
north band, the channel and the strip.

Fed at those points, two parts of the top carry their current along met5
for millimetres:

* The north band carries the row's 60 mA per net (eight partitions of
  13.45 mW) from both ends through the partitions' own straps.
* The south part carries the top's own logic from the west edge only, up
  to the notch 3 mm away.

Sign-off's analysis at the top joins each partition to the grid at one
node, at its centre. On pp-r15's placement the north band's nodes stayed
within 0.4 mV of the supply while the row current ran through them, so the
analysis cannot see the band's drop. ``scripts/band_drop.py`` solves the
band as one conductor per net, fed at both die edges, with each partition's
power drawn evenly across its width. It leaves out the met4 straps in the
gaps, which share the current with the channel and strip, so its figure is
an upper bound.

3. Fix and figures
==================

The partition's seven straps per net are 9 um wide (4 um before). The top
pair moves from 572 um to 100 um, because a 9 um pair at 572 um does not
fit in the core and one at 566 um made pdngen drop the bank ring's upper
``vssd1`` strap. The top's south straps are 12 um
wide (5 um before) and start at 10 um, so that no pair straddles the
notch's top edge. The sign-off configurations take their feed points from
``signoff/column_group_power.toml`` and ``signoff/pixel_periphery_power.toml``,
which ``scripts/power_sources.tcl`` writes from the floorplans. The
partition is fed at both ends of its 18 straps per net, and the top at 37
points per net.

The drops are given in the following table. The top's own grid was
estimated on placement with uniform power density over its standard cells
(40.8 mW), 13.45 mW per partition and 4 mW for the output buffer.

====================  ====================  ====================  =========
Figure                Release 1.1 grid      Build r15 grid        Source
====================  ====================  ====================  =========
north band, met5      31.48 um per net      66.48 um per net      LEF
north band drop       1.529%                0.724% (13.04 mV)     band_drop
partition drop        0.049% (whole pins)   0.184% (3.32 mV)      cg-r19
top, placement        1.63% (pp-r15)        0.30% (5.35 mV)       estimate
====================  ====================  ====================  =========

The release 1.1 band figure is ``band_drop.py --width 31.48`` on build
r15's placement and cg-r19's power. The pp-r15 estimate was made with an
earlier form of ``scripts/ir_estimate.tcl`` (feed boxes 2 x 5 um, 40 mW of
logic), whose database was replaced by pp-r16's, so it cannot be run
again. With met5 set to almost no resistance it read 0.05%, so nearly all
of the 1.63% lay along met5. Both estimates put the worst node at the
output buffer SRAM, at (2690.31, 230.03).

4. Partition, run cg-r19
========================

The stages took 2, 82, 15, 1,097, 482 and 14 s (floorplan to final), and
the repair took two rounds (71 and 3 misses). The partition's placement,
routing and repair differ from cg-r17's, with 477 um2 more cell area,
although only the met5 straps changed. The cause was not traced. Sign-off
(``signoff run signoff/column_group.toml``) gives SIGNOFF PASS, 29 checks:

=================  ==========  ==========
Figure             cg-r17      cg-r19
=================  ==========  ==========
setup at ss (ns)   +0.879      +0.753
hold (ns)          +0.083      +0.071
cell area (um2)    47,617      48,094
power (mW)         13.469      13.449
static drop        0.049%      0.184%
=================  ==========  ==========

The final stage's routed check reads flow-mode setup +0.571 ns on the
extracted wires at both corners, scan_en paths +1.045 ns, and hold
+0.071 ns. A scan_en at 24 ns fails it (-17.723 ns on the global-route
database).

5. Top, runs pp-r15 and pp-r16
==============================

pp-r15 was stopped in its clock tree stage once the estimate above was
read. pp-r16's stages to the route are given in the following table, with
the first repair round's reading of the route's extraction.

=============  ==========  ==============================================
Stage          Time (s)    Result
=============  ==========  ==============================================
place          2,583       drop estimate 0.29% (vccd1), 0.30% (vssd1)
tree           569         setup +1.222 ns, hold +0.033 ns
route          6,509       global route +0.964 ns, -0.016 ns; 56 router
                           violations (48 met4 shorts at the foot of the
                           top's vccd1 met4 straps above the partitions,
                           8 on met1), no antenna net
repair         running     round 1 reads 966 slew and capacitance misses,
                           62 register clock and 31 partition input hold
                           misses, setup +0.857 ns, hold -0.039 ns
=============  ==========  ==============================================

Build r13's route stage also left router violations (83 in pp-r11) for the
repair rounds to route again. The first round's detailed route stopped on
DRT-1231 (no access point at
``u_merge.g_boundary[2].u_boundary.right_match[5]_reg/RESET_B``) and was
started again in a new session, as the repair stage provides. The repair,
final and views stages had not ended when this record was written. The
top's sign-off, the routed check of its final stage, the core reset clear,
the north band and summed drop on its final database, and the RC
correlation with the set-up's RC alone have therefore not been run.

The core reset clear check was tried on pp-r16's placement with estimated
wires and ideal clocks only. It found all four registers (35 outputs) and
38 ``clk_reg`` endpoints, read setup +3.583 ns at ss and hold +1.364 ns at
ff, and failed without clear arcs.

The picture ``runs/pictures/column_group_routed_r19.png`` shows cg-r19
routed, with the seven 9 um met5 pairs and the two bank pairs in yellow
across the history bank.
