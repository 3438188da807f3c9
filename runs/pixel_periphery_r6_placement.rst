=====================================================================
Run record: placement and global-route trials on run pp-r6 (pt-1..6)
=====================================================================

1. Cause
========

Run pp-r6's route stage sat in its first ``global_route`` for two hours. The
trials below copied pp-r6's floorplan, placement and clock-tree databases and
judged each change at placement and global route only, with the set-up of
commit 13cd925. A global route without ``-allow_congestion`` and a bound of 30
extra rounds served as the judge.

pp-r6's placement starts with 2,644 gcell overflows and reaches none only in
the last of 30 rounds (201 s). Its clock-tree database starts with 4,939 and
does not converge. After the rounds fail, the router removes one clock
non-default rule at a time and runs all the rounds again, which is why the
stage did not end. With all 86 non-default rules removed it still kept 202::

    [WARNING GRT-0116] Global routing finished with congestion.
    met1  58% used   met2 36%   met3 43%   met4 7%

The shortage is horizontal. It lies in the strip under partitions 2 to 4
(y 760 to 900 um, x 1,000 to 1,500 and 2,000 to 2,500 um) and at the
output buffer's northwest corner. About 32% of the horizontal demand there
is the internal wiring of merge boundaries 2 and 4, which the placer put in
that strip, and 14% the register port's nets. Only 144 long nets cross it, so
the distance of the merge from groups 0, 6 and 7 is not the main load.

2. Trials
=========

The placement trials are given in the following table (global route with the
flow's met1 adjustment of 0.45; start is the overflow before extra rounds).

======  =========================================  ==========  ================================
Trial   Change                                     Placement   Global route
                                                   WNS (ns)
======  =========================================  ==========  ================================
pp-r6   as run                                     +1.714      start 2,644, none after 30 rounds
pt-1    placement density 0.28                     +1.317      start 4,777, more wire, same strip
pt-2a   an exclusive region per group              --          global placement diverged
                                                               (GPL-0305)
pt-2b   groups seeded under their partitions       --          timing-driven pass diverged,
                                                               about 4 times the wire
pt-3    density limit of 20% over the strip        +1.015      start 5,691, logic piled at the
                                                               output buffer and the notch
pt-5    queue input registers held under their     +1.024      start 6,414, 3,900 of it at the
        own partitions                                         notch corner
pt-6    placement density 0.45                     +1.750      start 2,675, none after 15 rounds
======  =========================================  ==========  ================================

In pt-2a each region counted about 1.07 mm\ :sup:`2` of fixed area (the notch
and the rows cut round the output buffer), so the placer saw negative room.
Group guidance failed every way it was tried, and a lasting placement fix
needs the floorplan (a taller channel, or the output buffer away from the
notch).

The global-route settings were tried as given in the following table.

=======================  ===================  ==========================================
Setting                  Database             Result
=======================  ===================  ==========================================
met1 at 0.45 (flow)      pp-r6 clock tree     4,939 at the start, 202 after 30 rounds
met1 at 0.40             pp-r6 clock tree     47 after 30 rounds
met1 at 0.35             pp-r6 clock tree     none, 152 s
met1 at 0.35             pp-r6 placement      start 784, none after 15 rounds, 89 s,
                                              slack +1.072 ns
met1 at 0.35             pt-6 placement       start 686, none after 18 rounds, 95 s,
                                              slack +1.149 ns
=======================  ===================  ==========================================

3. Decision
===========

The top's global route takes met1 at 0.35 (commit 321782f), and run pp-r6 was
continued from its clock tree with it. Run pp-r3 met 38,188 met1 shorts with
met1 near its full capacity, so the first detailed-route pass is the test of
this setting. The density of pt-6 helps only with met1 at 0.45 and was not
taken into the flow, because its effect after the tree was not measured.
