==============================================================
Run record: pixel_periphery on the routed partition views (r3)
==============================================================

1. Run
======

The top went through synthesis, the notched floorplan, placement with scan
stitching, the clock tree, global routing with repair and antenna diodes, and
detailed routing, on six threads. The partition came in as the views written
from its routed database (``column_group.lef`` and one Liberty file per
corner) and its GDS. A copy of them was taken at the start in
``build/pixel_periphery/views_in/`` and named by ``COLUMN_GROUP_VIEWS`` and
``COLUMN_GROUP_GDS``, so that a refresh of the partition's views during the run
could not restart the top. The outline, the partition row and the output
buffer's place are those of r2.

The stage times are given in the following table.

==================  ==========  ==========================================
Stage               Time        Note
==================  ==========  ==========================================
synthesis           56 s        unchanged netlist
floorplan           16 s
placement           774 s       scan stitching, repair, legalization
clock tree          122 s       with setup and hold repair
global route        6 min       with repair, antenna diodes and rerouting
detailed route      stopped     after two of twelve iterations (23 min)
==================  ==========  ==========================================

2. Causes and fixes
===================

2.1 Scan chains
---------------

The package gives 14 core chains, but the configuration still cut the core
flops into 8 chains of about 1,000 (chains 16 to 23, register chain 24). It now
gives chains 16 to 29 on ``clk_core`` (571 flops each) and chain 30 on
``clk_reg`` (75 flops), 31 in all with the 16 that pass through the partitions.
The stitcher also keeps a flop whose ``Q`` feeds nothing but one other flop's
``D`` off the end of a chain, because that is how a synchronizer's first stage
looks, and a chain that ends there fails the crossings check. Both
``u_core_reset.u_sync.first_reg`` and ``u_reg_reset.u_sync.first_reg`` now
sit inside their chains, each followed by its own second stage.

2.2 Output buffer halo
----------------------

The placement blockage over the buffer's 8 x 6 um halo was removed with the
density limits before legalization, and tapcell cut the rows only by the common
1 um macro halo. The placed database had 38 cells and 462 taps and end caps
inside the halo. The rows are now cut back to whole sites clear of the halo in
the floorplan, and the keep-out check passes.

2.3 Clock wire estimate
-----------------------

The top's clock script set the clock wire RC without a corner, which replaced
the per-corner values for the rest of the tree session. Hold repair after the
tree therefore saw lighter clock wires than every later session: it reported
+0.074 ns while a new session on the same database read -0.082 ns, on
``request_data`` to ``cfg_wdata`` (``clk_reg`` to ``clk_core``) and on
``u_group1/hit1_valid`` to the merge. With the line removed, hold after the
tree is met in every session. The partition's clock script has the same line.

2.4 Global-route overflow at the notch corner
---------------------------------------------

With the routed views, every wire to groups 6 and 7 and to the link pins
passes the channel at the notch's northwest corner: 263 nets cross
x = 3,052.56 um in the 81.6 um between the notch and the partitions. At the
common adjustment of 0.15 the horizontal layers give about 21 tracks per
6.9 um gcell there, about 250 across the channel. The route stage's global
route reported 946 congested gcells, most of them on wires pushed into the
notch and under partition 6, and a trial global route of the same database
gave a total overflow of 1,102
(``runs/pictures/pixel_periphery_overflow_before_r3.png``). With met1 and met3
at their full capacity (``flow/pixel_periphery/route.tcl``) the route stage's
overflow fell to 3 gcells of one track each, which are vertical and lie in
queues 2 and 3 where their clock-gate nets meet.

A second ``global_route`` in one session wrote its congestion markers to a
stale file name and stopped (ODB-0269). The second call now names its own
report.

2.5 Detailed routing
--------------------

The detailed router did not converge. It left 78,960 violations after its
first pass and 50,733 after the second, 38,188 of them met1 shorts, at about
12 minutes a pass, and it was stopped there, so no routed database was
written. The last good database is ``5_route_global.odb`` with its
global-route parasitics. Full met1 capacity is what closes the corner: in
trial global routes with met3 at 0, met1 at 0.07 still left an overflow of 48
and met1 at 0.15 one of 114. The same setting lets global routing pack met1
over the whole logic area, which is the likely source of the shorts. A region adjustment confined
to the corner would be the natural setting, but OpenROAD's
``set_global_routing_region_adjustment`` gave wrapped, negative capacities here
and was not used.

3. Results
==========

3.1 Timing
----------

Timing was read in one session per mode and corner, with placement estimates
up to the tree and global-route parasitics after it (the typical corner has no
global-route parasitics and keeps the placement estimate). The worst slacks
are given in the following table (setup / hold, ns). TNS is zero in every
session.

========  ==============  ===============  ===============  ===============
Mode      Corner          Placed           After the tree   Global route
========  ==============  ===============  ===============  ===============
func      ss_100C_1v60    +1.574 / +0.491  +1.075 / +0.332  +0.657 / +0.348
func      tt_025C_1v80    +4.607 / +0.217  +4.861 / +0.133  +4.860 / +0.129
func      ff_n40C_1v95    +4.444 / +0.110  +4.527 / +0.066  +4.510 / +0.075
shift     ss_100C_1v60    +3.935 / +0.491  +3.922 / +0.332  +4.045 / +0.348
shift     tt_025C_1v80    +5.739 / +0.217  +5.734 / +0.133  +5.801 / +0.129
shift     ff_n40C_1v95    +6.403 / +0.110  +6.400 / +0.066  +6.410 / +0.075
========  ==============  ===============  ===============  ===============

The worst func setup path runs from ``u_formatter.write_valid_reg`` through the
CRC to ``u_formatter.trailer_word[15]_reg``, with its capture clock 0.56 ns
ahead of its launch clock. The worst hold at ff is on the column inputs of
group 0 (``col0_data[19]`` to ``u_group0``). The worst shift path is the
bounded reset path from ``rst_reg_n`` to ``axi_arready`` (+4.045 ns). In the
flow's merged mode, which leaves ``scan_en`` free at the func period,
``scan_en`` into partitions 2 to 7 misses by up to 0.85 ns, against the
partition's own 4.7 ns setup on that pin. Neither sign-off mode has that path.

3.2 Layout
----------

The layout figures are given in the following table.

=====================================  ========================================
Figure                                 Value
=====================================  ========================================
flat utilization, placed               55.2% of the notched core (4.90 mm2)
flat utilization, after the tree       56.2%
instances after the tree               79,183
hold buffers at the tree               1,192
trial global-route overflow, before    1,102 (met1 518, met2 397, met3 186)
global-route overflow, after           3 (route stage)
trial global-route wire length         4.71 m before, 4.52 m after
antenna diodes at global route         2,256
router violations                      78,960 after iteration 0, 50,733 after 1
=====================================  ========================================

The flat utilization counts the cells and macros of both levels over the
notched core, with the partition's placed content, and is over the 50% that
the floorplan check allows (46% at the start plus 4% for scan and repair). The
congestion map at global route is
``runs/pictures/pixel_periphery_congestion_r3.png`` and the placed layout
``runs/pictures/pixel_periphery_placed_r3.png``.

4. Not checked
==============

Detailed routing did not finish, so fill, the final database, the GDS, the
routed layout picture, extraction and the routed timing were not reached.
Antenna repair ran only at global route (2,256 diodes). The top's grid and IR
drop and the final views were not run. The timing in section 3.1 is from
estimates and leaves out paths inside the partitions. The flat utilization is
over the floorplan check's limit. The flow's merged mode still reports the
``scan_en`` paths into the partitions, which repair cannot close.

The corner needs more horizontal room than met1 to met4 give in 81.6 um,
unless part of the group 6 and 7 traffic leaves by another way. The options
are a taller channel, or a routing-only zone at the corner (rows cut, so that
met1 carries no rails and no cell pins there) with the common adjustment
elsewhere. Either one changes the floorplan and needs a new placement.
