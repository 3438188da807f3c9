=====================================================================
Run record: register clock slew in every repair round, the top's met1 factor, build r9
=====================================================================

1. Register clock pins of run pp-r8
===================================

Run pp-r8 failed sign-off's clock slew limit (150 ps at tt) on 13 register
clock pins. Read again on its final database and extraction at tt, the pins
at 140 ps or more sit on five merge stage clock nets, as the following table
gives.

=====================================================  ==============  =======  ===========  ==========
Net (driver)                                           Driver          Loads    Spread (um)  Worst (ps)
=====================================================  ==============  =======  ===========  ==========
``net74205`` (``wire74228``)                           ``buf_12``      6        270 x 93     168.2
``net74256`` (``wire74279``)                           ``buf_12``      15       191 x 131    159.2
``clknet_1_1__leaf_..g_group[1].g_lane[1].g_stage[8]``  ``clkbuf_16``   13       172 x 131    141.6
``clknet_1_0__leaf_..g_group[5].g_lane[1].g_stage[4]``  ``clkbuf_16``   13       194 x 141    140.4
``net74200`` (``wire74223``)                           ``buf_12``      9        191 x 158    140.3
=====================================================  ==============  =======  ===========  ==========

Every driver is at its largest size, so the rule of the top's ECO file,
which sized a driver up, could do nothing more, and it ran only in the
first repair round. The worst pin had been moved onto ``net74205`` by the
port-skew rule of that same round, above its own leaf buffer, and the
round read it there before the net was routed again (140 ps); routed, it
came out at 168 ps. On wires this long the wire's resistance, not the
driver, sets the slew, so the loads must be split.

The rule now lives in ``flow/pixel_periphery/clock_slew.tcl`` and runs in
every repair round, after the round's ECO changes. A register clock pin at
140 ps or more at tt is a miss of the round, the rounds go on while one is
left, and the stage's summary counts those left at the end. Its driver takes
the next size of its kind, or, at its largest size and a buffer, gets a copy
of itself on the same input net, which takes the half of the loads farthest
from it, placed at their centre, so both halves keep the same depth in the
tree. On pp-r8's final database the rule found 33 pins and copied five
buffers, one for each net of the table.

2. Repair rounds
================

pp-r8's repair went from 1,059 slew and capacitance misses to 106, 20, 2 and
12 in five rounds. Its fifth round mended the 12 and its routing left two
new ones (an ``a22oi_1`` at 0.526 ns), and the stage stopped at its limit of
five. The rounds now go on up to eight, and stop when a round changes
nothing: no slew, capacitance or register clock miss, and no setup or hold
miss.

3. The top's met1 factor
========================

The top's RC correlation at ss failed on pp-r8 (mean 1.94%, worst -5.78%).
The worst paths run from the ``scan_en`` port into the merge's registers'
scan enables, through a chain of 24 buffers and a hold delay gate (11.689 ns extracted, 11.013 ns
estimated), and the estimate is short on nearly every stage of it, by 5 to
20% of each net's capacitance. The chain's nets carry 2,593 um of met1,
1,734 um of met2 and 1,049 um of met3 as routed: the merge's band is dense,
and the router runs real wires on met1 between its registers, where the
set-up's met1 factor (0.66, from the partition) assumes met1 only as the
pin stubs that the estimate over-counts. Most other paths were estimated
long. The following table gives the check on pp-r8's final database with
further factors on the top's estimate (``RC_FACTORS`` of the check; met3's
is its total with the top's 0.88).

=====================  ===================  ===================
Top factors            ss mean / worst      ff mean / worst
=====================  ===================  ===================
met3 0.88 (pp-r8)      1.94% / -5.78%       0.48% / -4.15%
met3 0.94              2.50% / -5.24%       1.00% / -2.79%
met3 1.00              3.24% / +5.27%       1.66% / +2.93%
met3 0.88, met1 1.10   2.19% / -4.58%       0.65% / -3.37%
met3 0.88, met1 1.15   2.35% / +4.12%       0.74% / +3.40%
met3 0.88, met1 1.20   2.53% / +4.43%       0.85% / +3.97%
=====================  ===================  ===================

met3 alone cannot serve both groups of paths. met1 x1.15 was put in the
top's estimate (``design(rc_factors)``), between two factors that both pass;
it was fitted on pp-r8's paths, and its measure on another run is build r9's
(section 4). The placement estimate averages met2 and met3, so the factor
acts from global route on.

A trial of the repair stage of commit 4d47c7a (trial rp-9) on pp-r8's
routed database, on four threads outside make, gave the rounds of the
following table: the register clock misses went from 40 to 10 and none, and
the stage ended after three rounds with no slew, capacitance or register
clock miss, no router violation and no antenna net, setup +0.911 ns and
hold +0.031 ns in the flow's timing. Its database was not signed off.

=====  ===============  ================  ============  ==============  ==========
Round  Slew, cap        Register clock    Drivers       Clock drivers   Nets
       misses before    misses before     sized         sized, copied   routed
=====  ===============  ================  ============  ==============  ==========
1      1,059            40                157           5               513
2      106              10                17            3               67
3      14               0                 3             0               11
4      0                0                 0             0               0
=====  ===============  ================  ============  ==============  ==========

4. Build r9 by make
===================

``make -k -j2 signoff RECORD=1`` was started in a clean checkout of commit
4d47c7a with an empty build folder. The partition (run cg-r14) was built on
six threads, and its final database came out byte for byte equal to run
cg-r13's (and so to cg-r11-rc's). While the top was in placement, the top's
met1 factor (section 3) was committed as 544fe10, which changes only the
top's configuration; make was stopped, the checkout moved to 544fe10, and
make started again. No partition stage ran again, and the top was built from
synthesis on twelve threads (run pp-r9). Its synthesis, placement and tree
databases came out byte for byte equal to pp-r8's, since the placement
estimate does not read met1.

=============  ==================  ==============================================
Stage          Time (s)            Result
=============  ==================  ==============================================
place          1,496               equal to pp-r8
tree           274                 equal to pp-r8
route          4,024               setup +0.703 ns, hold +0.054 ns at global
                                   route (pp-r8: +1.180, -0.014); 83 router
                                   violations and one antenna net after three
                                   antenna rounds
repair         3,118               four rounds (below), no router violation
final          187                 then GDS; views 34 s
=============  ==================  ==============================================

The repair rounds went from 1,067 slew and capacitance misses and 45
register clock misses to 162 and 12, 45 and none, 3 and none. The fifth
round found two misses and changed nothing, so the stage stopped with two
misses on one net: ``cfg_rdata[176]``, driven by the output pin
``cfg_rdata[16]`` of partition ``u_group5`` over 1,357 um (305 um of met1,
291 of met2, 255 of met3 and 506 of met4) to a ``buf_4`` and an antenna
diode, 0.6305 ns of slew at ss. The repair leaves a net driven by a
hardened block alone, since it can size no driver there, and inserts no
buffer on it. The sign-off gave (excerpt
``excerpts/pixel_periphery_r9_signoff.txt``)::

    SIGNOFF PASS column_group: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    FAIL  electrical   17 of 19 items passed, 347 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst place69273/A 0.6305 ns (at most 0.5), ANTENNA_1_717/DIODE 0.6304 ns (at most 0.5)
    SIGNOFF FAIL pixel_periphery (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults, record

The clocks check passes: no register clock pin is over 150 ps at tt. The
top's setup is +0.793 ns at ss and hold +0.042 ns, the cell area is
913,758 um2, the power on the workload 152.56 mW, DRC and LVS are clean.
The project's checks on the build gave the results of the following table.

=================================  ==================================================
Check                              Result
=================================  ==================================================
scan shift, top, final netlist     44 passed, 0 failed
RC correlation, partition          passes: ss mean 1.04%, worst -3.14%; ff 1.02%,
                                   -2.39%
RC correlation, top                passes: ss mean 2.44%, worst -4.74%; ff 0.84%,
                                   -3.87%
stage margins, partition           passes with the kit's margins
stage margins, top (own list)      passes: 7.95, 2.75, 0.79 and 0.69 ns needed
                                   against 8.40, 2.85, 1.30 and 0.90 (the list
                                   was fitted on pp-r8; this is its first
                                   measure on another run)
flat timing, ss                    passes in both modes: setup +0.793 ns, hold
                                   +0.155 ns
flat timing, ff                    fails in both modes: hold -0.005 ns; in the
                                   shift mode on a partition input
                                   (``u_group7/record_data[11]_reg/D``), which
                                   the partition's view reads with more slack
four-state reset simulation        passes on RTL, elaborated RTL and netlist
utilization                        46.00% at synthesis, 54.95% after placement
=================================  ==================================================

``runs/signoff.csv`` keeps pp-r6e's figures for the top, the signed-off
top; the partition's figures of cg-r14 equal those already recorded.

5. Next
=======

- A partition output whose net the top cannot hold under the slew limit
  gets a buffer beside the partition's pin, as the SRAM outputs do in the
  top's ECO file, or the partition's ``cfg_rdata`` output drivers are sized
  for the top's wire.
- The partition input hold rule reads the view's slack (40 ps); on pp-r9 the
  flat timing at ff reads one input 5 ps short, so the rule must read the
  flat figure or keep a wider margin.
