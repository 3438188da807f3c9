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
read. pp-r16's stages are given in the following table, with the first
repair round's reading of the route's extraction.

=============  ==========  ==============================================
Stage          Time (s)    Result
=============  ==========  ==============================================
place          2,583       drop estimate 0.29% (vccd1), 0.30% (vssd1)
tree           569         setup +1.222 ns, hold +0.033 ns
route          6,509       global route +0.964 ns, -0.016 ns; 56 router
                           violations (48 met4 shorts at the foot of the
                           top's vccd1 met4 straps above the partitions,
                           8 on met1), no antenna net
repair         6,246       three rounds (966, 81 and 19 misses before
                           them), 712 nets routed again, no router
                           violation; setup +0.851 ns, hold +0.029 ns;
                           four slew misses left
closing        see below   five rounds that change the database and a
                           sixth that finds no miss; setup +0.850 ns,
                           hold +0.041 ns
final          436         routed check: setup +0.850 ns (scan_en
                           paths +1.023 ns), hold +0.041 ns
=============  ==========  ==============================================

The repair stage was killed by the end of a session in its first round and
ran again from its stamp. Its first round's detailed route stopped on
DRT-1231 (no access point at
``u_merge.g_boundary[2].u_boundary.right_match[5]_reg/RESET_B``) and was
started again in a new session, as the repair stage provides.

The repair ended when its fourth round changed nothing, with four clock
buffer inputs over the 0.5 ns slew limit at ss (0.585 ns worst), all on
one net: a buf_12 repeater (``max_length74372``) below the root buffer of
the clock of merge group 5, lane 0, stage 4, driving four clkbuf_16 over
515 x 217 um. The final stage's routed check does not read slew, so the
first final database was built, and sign-off's electrical check failed on
it (run on that database and stopped after its ir check; its other checks
up to ir passed).

The new closing stage (``flow/lib/closing.tcl``) mends on the routed
database what the repair leaves, one round a session, and stops on any
miss that its rules cannot mend. Its rounds on pp-r16:

=====  ==========================================================  ======
Round  Change                                                      Nets
=====  ==========================================================  ======
1      the buf_12's net split: a copy drives the two far loads     3
2      the copy's longer input net split below the root clkbuf_16  3
3      the merge stage's clock gate sized from sdlclkp_1 to        4
       sdlclkp_4, whose output now ran over the limit
4      hold -0.031 ns at ``right_stamp[41]_reg/SCD`` of merge      6
       boundary 4 (a shift path from the stage's earlier clock),
       repaired as the repair rounds do
5      five SCE pins over the limit on the scan-enable net         2
       ``net71505``, whose load the larger gate's SCE pin raised:
       its buf_4 sized to buf_6
6      no miss                                                     0
=====  ==========================================================  ======

Rounds 1 to 3 ran with the rules for clock nets alone, and the stage then
stopped on the clock gate. The gate's sizing was added and the stage run
again from round 1, giving the same rounds 1 and 2. Rounds 4 and 5 were
added after round 3 had run, and the stage went on from its own database
(``CLOSING_FROM=4``, then ``5``). A fresh build gives the same rounds, since
neither rule acts while round 1 to 3's misses stand.

The second final database gives the figures of section 6. The closing
stage's sessions took 2,793 s for rounds 1 to 3 and about 38 minutes for
rounds 4 to 6.

6. Sign-off and checks of build r15
===================================

``signoff run signoff/pixel_periphery.toml`` on pp-r16's second final
database (commit 6fe1b8f's flow) gives SIGNOFF FAIL, on the record check alone (30 checks pass, and
frozen, rebuilt and faults have nothing to judge). Record compares the run
with build r13's figures in ``runs/signoff.csv`` and finds 4,228 excepted
endpoints against 4,212 (within 0.02 allowed); that file is written only
by a release run. Its figures are given
in the following table, with pp-r13's.

=======================  ==========  ==========
Figure                   pp-r13      pp-r16
=======================  ==========  ==========
setup at ss (ns)         +0.781      +0.850
hold (ns)                +0.041      +0.041
cell area (um2)          914,102     917,186
power (mW)               152.56      152.15
static drop              0.063%      0.350%
=======================  ==========  ==========

The project's checks on build r15 (``make checks-unlisted`` and ``make
listed-misses``, then ``make band-drop ir-share`` and their broken cases)
are given in the following table.

=========================  ==================================================
Check                      Result on cg-r19 and pp-r16
=========================  ==================================================
reset simulation           58 of 58 at RTL, elaborated and netlist; broken
                           case fails
scan shift                 all 35 chains of the top and the partition's;
                           broken and late scan_en cases fail
flat timing                func ss setup +0.775, hold +0.150 ns; func ff
                           hold +0.041 ns; shift ss +2.548, ff hold
                           +0.041 ns; unlinked case fails
core reset clear           38 endpoints; setup +2.472 ns at ss, hold
                           +1.018 ns at ff; fails without clear arcs
routed check               setup +0.850 ns, scan_en +1.023 ns, hold
                           +0.041 ns; scan_en at 24 ns fails at -12.570 ns
power sources              both tables match the floorplans; a moved point
                           fails
utilization                46.00% at synthesis; small outline fails
band drop                  0.724% (13.04 mV at x = 2037 um); 31.48 um
                           fails at 1.529%
drop share                 0.184% + 0.724% = 0.909% against 1.5%; a 0.1%
                           share fails
stage margins (listed)     partition grt 0.62 ns against 0.60; top cts 1.38
                           and grt 1.42 ns against its own 1.30 and 0.90
RC correlation (listed)    partition ss +5.35%, ff -6.47%; top ff +8.64%
                           with its factors, ss -3.75%
set-up RC (listed)         top ss +4.34% (passes), ff +8.66%
=========================  ==================================================

Sign-off's ir check at the top was run again with signoff 1.6d: the eight
partitions' nodes stay within 0.63 mV of the supply, so the band's drop
is still not seen (row ir_band). The RC correlation misses are on short
paths (the top's 77 ps from ``col2_data[17]`` to ``u_group2/col_data[17]``,
the partition's 0.53 ns into ``table_data[3]_reg/D``) and on
``cfg_rdata[5]``, whose 0.249 ns error is 0.233 ns of estimated launch
clock latency; the means stay within 2.0%. The stage margin misses are led
by ``u_output_buffer.held[2]_reg/D``, estimated 3.066 ns at global route
against 1.652 ns routed. Neither cause was traced.

The picture ``runs/pictures/pixel_periphery_units_r16.png`` shows pp-r16's
final placement by unit.

The picture ``runs/pictures/column_group_routed_r19.png`` shows cg-r19
routed, with the seven 9 um met5 pairs and the two bank pairs in yellow
across the history bank.

7. Causes of the RC correlation and stage margin misses
=======================================================

The checks were run again on build r15's final databases (cg-r19, pp-r16)
at commit 670069f, which reads the constraints after the extraction or
estimate in the checks and in the flow's rounds (``read_extraction``).

Reference pin. The ports' delays count from the register clock pin nearest
the mean clock arrival, which ``at_mean_arrival`` chooses on the wires that
the session has when the constraints are read. The stage-margins check and
the RC correlation read them before any wire. At ss on pp-r16 the mean
register clock arrival is 7.225 ns on the global-route estimate and 6.927 ns
extracted, but the pins chosen were ``u_output_buffer.u_ram.write_address[0]_reg/CLK``
(7.017 ns) at global route and ``u_merge.g_group[1].g_lane[1].data[60]_reg/CLK``
(8.054 ns, behind a merge stage's clock gate) on the extraction. Every input
budgeted on ``clk_core`` therefore started 1.04 ns later in the routed session
than at global route, and the top-level registers behind ``hit_ready``
(``hit_data[*]_reg/D``) and ``u_output_buffer.held[2]_reg/D`` lost 1.4 ns
from global route to routed. At ff the same late pin ranked 77 ps column input
paths (``col2_data[17]`` to ``u_group2/col_data[17]``) among the 200 worst,
where the estimate's pin stubs make 7 ps an error of 8.64%.

=========================  =================================  ===================================
Check, corner              Constraints before the wires       Constraints after the wires
=========================  =================================  ===================================
top margins (needed)       8.31, 2.84, 1.38, 1.42 ns: FAIL    8.31, 2.49, 0.69, 0.82 ns: PASS
                                                              (listed 8.40, 2.85, 1.30, 0.90)
partition margins          1.80, 1.32, 0.50, 0.62 ns: FAIL    2.21, 1.73, 0.50, 0.62 ns: FAIL
                                                              (kit 2.45, 2.65, 1.30, 0.60)
top RC, own factors, ss    2.00%, worst -3.75%                2.00%, worst -3.41%
top RC, own factors, ff    0.63%, worst +8.64%                0.53%, worst -2.84%
top RC, set-up's RC, ss    2.83%, worst +4.34%                2.77%, worst +4.55%
top RC, set-up's RC, ff    1.51%, worst +8.66%                1.45%, worst +3.08%
partition RC, ss           1.77%, worst +5.35%                1.11%, worst -7.08%
partition RC, ff           1.35%, worst -6.47%                1.35%, worst -6.47%
=========================  =================================  ===================================

With the constraints read after the extraction, the partition's final
slack in the margins check is +0.753 ns, as sign-off reads it (1.165 ns
before).

Partition, met1. The partition's remaining RC miss is one column input,
``cfg_wdata[3]`` through a hold gate and an input buffer to
``table_data[3]_reg/D``: its two nets run 42 and 49 um of met1 below the
core (y = 1.5 and 2.2 um), where OpenRCX reads 0.21 fF/um and the set-up's
estimate 0.12 fF/um. The next worst paths stay within 4%. With every
layer's factors as in the set-up and met1 capacitance scaled (``RC_FACTORS``):

=============  ===================  ===================
met1 factor    ss mean, worst       ff mean, worst
=============  ===================  ===================
1.0            1.11%, -7.08%        1.35%, -6.47%
1.2            1.00%, -5.59%        2.00%, -4.92%
1.4            1.10%, -4.08%        2.66%, +3.71%
1.7            2.08%, +4.97%        3.67%, +5.02%
=============  ===================  ===================

The partition takes 1.4 (``design(rc_factors)``). Global route takes the
partition's clock root (``clk_core_port4078``) over 1,194 um where the
router laid 944 um, so the launch latency of its registers is estimated
0.23 ns long at ss. Under the first ranking that put the register port
outputs (``cfg_rdata[5]``, +5.35%) first; in sign-off's ranking those
outputs fall out of the 200 worst at ss, and at ff they read +2.29% or less.

Partition, global route. ``u_state.start_c4[0]_reg/D`` reads 2.561 ns at
global route and 1.943 ns routed: the post-route repair rounds rebuffered
the pixel-state loop (C3 to C4) with a wire repeater and a slew buffer that
global route had not seen, 0.49 ns more of data arrival. Global route's
margin, which is also its repair target at both levels, is 0.70 ns.

These changes make a new layout, build r16, from an empty build folder.
