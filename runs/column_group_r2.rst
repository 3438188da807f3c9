==========================================================
Run record: column_group, bank pin access (r2)
==========================================================

1. Cause
========

Run cg-r1 left 49 router markers and 97 DRC markers, all at the turned bank's
met4 pins. After the R90 turn each pin is a 1.06 x 0.38 um met4 stub lying
across met4's direction, and the bank's met4 obstruction starts 0.62 um inside
its edge. The router reached every pin with a vertical met4 wire on the nearest
track, which overlapped the pin by about 0.21 x 0.19 um, under the 0.3 um
minimum width::

    NS Metal net:net1544 bbox (426.27, 360.40)-(426.48, 360.59) on met4

No single met4 pitch fits both faces, since the bank's 397.5 um width leaves
0.06 um over a whole number of 0.92 um pitches.

2. Fix
======

The bank is raised by 0.15 um, which puts every pin centre of the two turned
faces on a met3 track (the floorplan script stops if one is off the pitch), and
met4 fences along both faces leave each pin a 1 um corridor, so a pin is left by
a via3 at its centre or a short met4 stub straight out. On a small test of the
bank's own nets the markers went as follows.

==================  ===========
Change              Markers
==================  ===========
none                56
bank raised         40
fences              47
both                0
==================  ===========

Antenna repair now runs after global routing with a ratio margin of 30 and in a
post-route loop. Hold repair keeps 0.08 ns after the tree and at global route,
and the final stage stops on a negative routed hold.

3. Results
==========

The routed database of this run is the first detailed route, before the
post-route antenna loop, because a later finishing session stopped on
``DRT-1231``. Its whole sign-off run (``-D build=build/runs/cg_r2``) compares
with cg-r1 as follows.

=============================  ===========  ===========
Figure                         cg-r1        cg-r2
=============================  ===========  ===========
setup slack, func, ss          +0.229 ns    +0.348 ns
hold slack, worst corner       +0.001 ns    +0.077 ns
router markers                 49           3
DRC markers                    97           0
antenna nets                   20           16
LVS                            pass         2 shorts
slew pins over 0.5 ns, ss      146          174
clock-pin slew, tt             305 ps       300 ps (3 pins)
=============================  ===========  ===========

The three remaining router markers are met1 shorts to the rails beside the
time-walk table's clock gates, at (310.27, 57.12), (322.41, 40.80) and
(343.85, 27.20) um, which LVS reports as the two shorts. The slew misses are now
led by the bank's clock pins (``u_bank.u_sram/clk1`` 0.818 ns at ss), which
shared one leaf buffer across the bank. Run cg-r3 takes the clock and pin-buffer
changes of the flow at commit 2be4755.

4. Not checked
==============

The post-route antenna loop did not complete in this run, so its effect (16 to
0 nets in a finishing session) rests on that session's own report.
