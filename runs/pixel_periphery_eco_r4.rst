==========================================================================
Run record eco-r4: build r14 and the ECO's repair on estimated wires
==========================================================================

1. What was run
===============

The machine of the earlier trials was replaced, and the copy of build r13
that they used went with it. Release 1.1 was built again from an empty
build folder by ``make -j2 column_group-all pixel_periphery-all`` in a
checkout of commit 2d58558, whose flow for both levels is that of release
1.1 (commit 6c04c2e) apart from the project's check scripts. This is build
r14: run cg-r18 for the partition (six threads) and pp-r14 for the top
(twelve threads). The ECO's script was then changed and tried as a dry run
on the top's databases of that build, named eco-r4 in the run table. No
repair round of the ECO was routed.

2. Build r14
============

The partition stages ran in the times of the following table. Its sign-off
(``signoff run signoff/column_group.toml``, same session) gave SIGNOFF PASS
with cg-r17's figures: setup +0.879 ns at ss, hold +0.083 ns, cell area
47,617 um2, 13.469 mW. The repair summary reads setup 0.815 ns and hold
0.083 ns, as in build r13.

=============  ==========  ==========
Stage          cg-r18 (s)  pp-r14 (s)
=============  ==========  ==========
floorplan      5           36
placement      114         2,617
clock tree     17          553
route          1,703       7,641
repair         844         see below
=============  ==========  ==========

The top's route stage left the 1,067 slew and capacitance misses that the
first repair round of pp-r12 and pp-r13 read. The top's repair and final
stages had not ended when this record was written (section 5).

3. Cause and fix
================

In eco-r3 the first round routed the change with 783 slew and capacitance
misses left on its nets. The round reads the release's extraction, which has
wires for every release net and none for a net that the ECO makes, so its
repair saw the new nets as wireless. The ECO script (commit b5120c6) now
gives every net on a new cell a placement estimate (a Steiner tree over the
cells as placed by the data flow), reads the release extraction again for
the other nets, and repairs each new net that misses a limit with 20% of
slew and capacitance margin, or is longer than 600 um, with the resizer's
single-net repair. A release driver keeps its size for that repair, so its
net is buffered instead, and the release's placement and clock tree sinks
stand. The round's own repairs after the script see the same estimates.

4. Dry runs
===========

The script ran alone (``source`` after the round's own set-up, with the
round's data cells) on copies of two databases of build r14: the clock tree
stage, with every net on a placement estimate, and the route stage, with the
release nets on its extraction. The first runs used 20% of slew and
capacitance margin in the net repair. On the route-stage database that
added 416 buffers and left -0.066 ns of setup at ss through the change
(``request_write_reg`` to ``answer_error_reg``): the net repair strung 14
``buf_1`` cells 10 um apart on the 190 um net from the copied gate
``eco_62208`` to ``answer_error_reg``, although the estimate's wire allows
2.6 mm between buffers. Without the slew margin, and with the round's own
capacitance margin of 10%, the same database took 244 buffers and kept
+1.422 ns through the change. Dropping the capacitance margin as well gave
the same result. The figures are given in the following table.

==============================================  ===========  ===========  ===========
Dry run of the ECO script                       4_cts        5_route      5_route
==============================================  ===========  ===========  ===========
slew and capacitance margins (%)                20, 20       20, 20       0, 10
registers, gates and repeaters added            9, 298, 41   9, 298, 41   9, 298, 41
copied gates sized up for their wire            38           38           38
release cells removed by the sweep              280          294          294
misses on the change's nets before repair       768          761          761
after the first and second pass                 22, 0        22, 0        26, 0
buffers added by the net repair                 416          416          244
worst setup through the change at ss (ns)       n/a          -0.066       +1.422
worst hold through the change at ff (ns)        n/a          +0.026       +0.008
script run time (s)                             838          282          280
==============================================  ===========  ===========  ===========

The largest repair is the read-back select ``_29416_`` (10 buffers at the
round's margins), which the release fed to about 30 read multiplexer gates
through its own buffers. The sweep removes those gates and buffers, and the
copied gates take the select from the nearest point of that tree. The
4_cts figures also count release nets that the route stage buffers later,
and are given only for the script's behaviour. Commit 266d6ab sets the
round's margins in the script.

5. Statement for the next trial, and what was not run
=====================================================

On the route-stage database the change adds 9 registers, 298 gates, 41
repeaters and about 244 buffers, and removes 294 release cells. The goals of
the ECO's sign-off configuration (cells added at most 410, from the earlier
statement without the net repair) no longer fit this method. They are to be
set again from a dry run on the release's final database, before the next
trial, with the repair rounds' own additions on top.

Not run in this session: the top's repair, final and GDS stages were still
running when the work was landed, so there is no dry run on the release's
final database, no ECO trial with the new script, and none of the ECO's
sign-off, frozen exceptions (``make eco-frozen``), project checks or release
run.

A release run of release 1.2 from an empty folder needs both levels, the
ECO and three sign-off runs in a row. At build r14's stage times that is
more than one of this machine's sessions, so it will have to be resumed by
the same command in the same clone, as build r13 was.
