==========================================================
Run record: pixel_periphery, output buffer placement (r1, r2)
==========================================================

1. Runs
=======

Both runs took the top through synthesis, the notched floorplan, the power
grid, placement, the clock tree and global routing, with interim partition
views written from the partition's clock-tree database (one corner per
session). The figures are therefore estimates for the top. The outline is a
true notched polygon: die (0,0) (3052.56,0) (3052.56,680) (4070.08,680)
(4070.08,1379.04) (0,1379.04), with the eight partitions in the north band at
a pitch of 508.76 um and an 81.6 um channel below them.

2. Cause
========

In r1 the output buffer stood against the channel, near the notch's northwest
corner. Global routing then reported an overflow of 30,803, all of it around
the buffer and under partitions 4 to 6: the hit lanes of groups 4 to 7 and the
arbiter's east half had only the channel to pass the buffer, and the buffer's
side pins took the rest of its tracks. Standing the buffer on the south edge,
20 um clear of the notch, opened the channel again.

3. Results
==========

The two floorplans compare as follows.

=================================  =======================  =====================
Figure                             r1, buffer at channel    r2, buffer at south
=================================  =======================  =====================
global-route overflow              30,803                   273
wire length                        5.03 m                   4.71 m
placed setup WNS, func, ss         +0.630 ns                +1.938 ns
setup WNS after CTS, func, ss      not run                  +0.525 ns
hold WNS after CTS, ss and ff      not run                  -0.451 and -0.171 ns
=================================  =======================  =====================

The remaining overflow of r2 (met1 110, met2 40, met3 123) sits at the channel
where it meets the notch's northwest corner
(``runs/pictures/pixel_periphery_congestion_r2.png``). The worst setup path
after the tree runs from the merge's exit to queue 3. Hold was not yet repaired
after the tree. Flat utilization over the notched core is 59.0% placed and 59.9%
after the tree, against the starting target of 46%, because the cells exceed the
estimate (``runs/synthesis_r1.rst``).

4. Not checked
==============

Detailed routing, the top's IR drop and the final views were not run. A shift
path from ``rst_reg_n`` through the test-mode bypass to ``axi_arready`` failed
by 2.26 ns in r1, because the reset's 12.5 ns bound met the port's 12.5 ns
output delay. The register port, idle in shift, now takes 5.0 ns in that mode.
