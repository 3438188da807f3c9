======================================================
Correlation record: pre-route RC against OpenRCX
======================================================

1. Method
=========

The check (``scripts/rc_correlation.tcl``, ``make L-rc-correlation``) reads a
level's final database and its OpenRCX SPEF in one OpenROAD session for each
of the ss and ff corners, with the flow SDC (the func period, with
``scan_en`` and ``test_mode`` left free) and only that corner loaded. It takes
the 200 setup paths of least slack on the SPEF, one path to each endpoint,
ranked over every path group (recovery checks included), and times each of
them again on the global-route estimate of the same placement. The second
timing selects the same path through its startpoint, every pin on it with its
transition, and its endpoint, so both figures belong to one path.

The figure compared is the arrival at the endpoint, measured from the clock
edge at the source. A register path therefore includes its launch clock
latency, and the capture clock is not part of it. A port path is timed from
the port, leaving out the external delay and the clock arrival at its
reference pin, which are constraints. At the top, a path ends at a
partition's pin, which its Liberty view times. The check fails when any path
differs by more than 5%, when fewer than 200 paths are found, or when a path
is not found again. With every layer's RC raised by 30% it fails
(``make rc-correlation-broken``, 6.30% at ss on cg-r11-rc and 8.43% on
cg-r8-rc3). The report also gives, for each path, the change in launch
latency and the error of the data path from the launching clock pin, which
the verdict does not use.
``ESTIMATE=placement`` times the same paths on the placement estimate.

2. Per-layer RC
===============

``flow/setup/setup.py`` starts from a minimum-width wire over substrate with a
neighbour one pitch away on each side, read from the extraction rules' OVER 0
tables, and the tech LEF's via resistance. It scales them by the factors of
``flow/setup/rc_calibration.list``, and every stage estimates with the
result. The values are given in the following table (R in ohm/um, the same
factor at every corner).

=======  =========  =========  =====  ========================  ========
Layer    C at ss    C at ff    R, ss  C factor (ss and tt; ff)  R factor
         (fF/um)    (fF/um)
=======  =========  =========  =====  ========================  ========
met1     0.1097     0.0953     0.992  0.661; 0.675              1.192
met2     0.1520     0.1323     1.674  1.130; 1.130              2.011
met3     0.2586     0.1799     0.255  1.625; 1.329              2.196
met4     0.2050     0.1765     0.210  1.401; 1.401              1.807
=======  =========  =========  =====  ========================  ========

Via resistance is 5.08 ohm (mcon), 7.84 (via), 5.23 (via2) and 2.73 (via3),
the tech LEF's values scaled by 0.546, 1.742, 1.535 and 0.801.

The factors were set in two steps. First, net totals: with capacitance
factors of 0.734, 1.256, 1.477 and 1.274 and the resistance and via factors
above, the global-route estimate's capacitance and resistance per layer
equal OpenRCX's over every net of cg-r4's final database at ss. Three effects
set them. OpenRCX takes wire resistance from the RESOVER tables, which hold
twice the OVER 0 column. The estimate reaches every pin by a met1 stub and an
mcon, so over the partition it carries 1.68 times the routed met1 length and
1.86 times the mcons, while met2 to met4 are within 10% of the routed
lengths. Routed met3 and met4 lie among dense neighbours and carry more
capacitance than the first estimate's isolated pitch. Detours play no part:
36 of 3,790 nets are routed more than 10% longer than their guides.

The net totals do not hold for every kind of net. The reset buffers and clock
leaves drive 7 to 31 pins each, and the estimate's stub to every pin makes
them 8 to 19% heavier than extracted (``place2374``, 15 loads, 0.075 against
0.063 pF on cg-r8d at ss). The clock trunks, routed with double spacing,
read 1.13 to 1.18 times. At ff the estimate's capacitance was also 4 to 7%
higher against OpenRCX's than at ss (signal nets 1.01 to 1.02 of the
extraction at ff, 0.97 at ss). Trials cg-r8b and cg-r8d, built with the
net-total factors, missed 5% (section 3). The capacitance factors of each
corner were therefore refined on the 200 worst paths of cg-r6, cg-r8b and
cg-r8d at that corner, each within 10% of its net-total value, to the least
worst error (at ss and tt 0.90, 0.90, 1.10 and 1.10 times the net-total
values, at ff 0.92, 0.90, 0.90 and 1.10). Timed, the six database-corners then
read at most 4.37%. Left out in turn, each database read 4.29 to 5.13% at ss
and 3.97 to 4.51% at ff with the factors fitted on the other two, so a new
database can be expected near the limit at ss.

The placement estimate draws signal wires with the mean of met2 and met3
(0.205 fF/um, 0.964 ohm/um at ss) and clock wires with the mean of met3 and
met4 (0.232 fF/um, 0.232 ohm/um). Over the 3,626 signal nets of cg-r6's final
database OpenRCX extracts 0.209 fF per micron of the placement estimate's
Steiner length, almost the same for short and long nets (0.194 to 0.220), and
the estimate's load slew on nets over 100 um is 0.95 to 0.98 of the extracted
one, so the placement estimate needs no factors of its own.

3. Results
==========

The worst and mean errors over 200 paths are given in the following table
(percent, estimate against extraction, worst / mean). "First" is the first
estimate without factors, "net totals" the factors of the first step at
every corner, and "set-up" the RC that the set-up writes now. Runs cg-r4,
cg-r6, pp-r4 and pp-r5 were built with the first estimate, cg-r8b with the
net totals, cg-r8d with the net totals at ss and an earlier ff set, and
cg-r8-rc, cg-r8-rc3 and cg-r11-rc with the set-up's RC. The factors were
refined on cg-r6, cg-r8b and cg-r8d, so the other partition databases are ones
that they were not fitted on.

==============  ======  ===========  ===========  ===========  ====================================
Database        Corner  First        Net totals   Set-up       Worst path, set-up
==============  ======  ===========  ===========  ===========  ====================================
cg-r4 final     ss      5.19 / 3.77  4.05         4.21 / 1.53  ``record_turn[1]_reg/D``
cg-r4 final     ff      5.69 / 3.72  3.51         3.87 / 1.69  ``record_turn[1]_reg/D``
cg-r6 final     ss      5.33 / 3.34  3.79 / 2.18  4.33 / 1.30  ``record_turn[1]_reg/D``
cg-r6 final     ff      5.58 / 3.28  3.85 / 2.35  3.97 / 1.49  ``record_turn[1]_reg/D``
cg-r8b final    ss      4.18 / 1.72  4.23 / 2.02  4.35 / 1.90  ``read_enable_reg/RESET_B``
cg-r8b final    ff      4.43 / 2.75  6.99 / 2.93  4.18 / 1.88  ``read_enable_reg/RESET_B``
cg-r8d final    ss      6.05 / 1.11  5.86 / 1.01  4.37 / 1.26  ``u_registers.hits[31]_reg/RESET_B``
cg-r8d final    ff      5.86 / 3.30               4.12 / 2.22  ``u_registers.records[6]_reg/RESET_B``
cg-r8-rc final  ss                                2.64 / 0.88  ``hit1_turn[1]``
cg-r8-rc final  ff                                2.52 / 1.18  ``table_data[1]_reg/D``
cg-r8-rc3       ss                                3.94 / 0.84  ``record_window[0]_reg/D``
cg-r8-rc3       ff                                3.57 / 1.22  ``record_window[0]_reg/D``
cg-r11-rc       ss                                3.14 / 1.04  ``record_window[2]_reg/D``
cg-r11-rc       ff                                2.39 / 1.02  ``record_window[5]_reg/D``
pp-r4 final     ss      7.65 / 3.79  7.86         7.68 / 2.25  ``u_registers.queue_drops[31]_reg/D``
pp-r4 final     ff      9.82 / 2.23  8.96         7.55 / 3.57  ``hit_valid_reg/D``
pp-r5 final     ss      7.59 / 3.37  7.84 / 2.56  7.77 / 2.86  ``u_registers.link_words[31]_reg/D``
pp-r5 final     ff      8.36 / 2.19  9.57 / 6.12  5.79 / 3.85  ``col_window_start``
==============  ======  ===========  ===========  ===========  ====================================

The worst path of the partition moves between the reset buffers
(``RESET_B`` endpoints), the output ports and the pixel-state loop from one
database to the next, and the same RC gives errors up to 1.9 points apart on
databases of one flow. With the set-up's RC every partition database of the
table reads 4.4% or less, with 0.6 points to spare. Timed on the placement
estimate, the paths of cg-r6's final database read 4.86% / 1.65% at ss and
1.84% / 0.66% at ff with the set-up's RC, against 9.63% / 2.15% and
9.10% / 1.76% with the first estimate.

The partition's present figures are those of run cg-r11-rc, built by make
from an empty build folder with the set-up's RC in every stage, on a database
that the factors were not fitted on. It reads 3.14% at ss and 2.39% at ff,
both worst paths on the record window registers. Run cg-r10, built with the
first estimate and timed with the set-up's RC, failed with 6.69% at ss on the
``cfg_busy`` output (mean 2.66%) and 5.93% at ff (mean 2.95%). That path was
0.36 ns short of the extraction at ss, 0.20 ns of it in the launching clock's
latency. On cg-r11-rc it is no longer among the 200, and timed over 2,000
paths it reads +4.62% at ss and +1.92% at ff.

4. The top
==========

The top's figures are those of run pp-r5, on the span-4 RTL and built with
the first estimate. The top is not yet measured on a routed span-8 database.
Run pp-r6c reroutes it with the set-up's RC from the clock-tree database of
run pp-r6, which was placed with the first estimate. Its detailed-routed
database, before the antenna rounds and repair, was measured with this check
(``ODB``, ``SPEF`` and ``REPORT`` pointed at it), and fails at both corners::

    FAIL 200 paths at ss_100C_1v60: mean error 4.98%, worst -7.24% at
         u_merge.g_group[7].g_lane[0].g_stage[2].u_stage_gate.u_cell/SCE
    FAIL 200 paths at ff_n40C_1v95: mean error 4.15%, worst 23.82% at
         u_output_buffer.prefetch[98]_reg/D

At ss the scan enable's paths into the merge and the output buffer read 4%
to 7% short in the estimate, with no change in clock latency, so the long
scan enable nets carry more RC than the per-layer factors give. At ff the
output buffer's SRAM read data into the prefetch registers reads up to
0.3 ns long. That database is not final, so the figures do not decide the
check. The stage margins were not measured on it.

The top fails with either RC. On pp-r5 with the set-up's RC its paths fall
into the classes given in the following table. Clock is the mean change in
launch latency, data the mean error of the path from the launching clock pin.

======  ==================  =====  ======  ==================  ==========  ======
Corner  Class               Paths  Mean    Range               Clock (ns)  Data
======  ==================  =====  ======  ==================  ==========  ======
ss      register            134    +3.82%  -1.09 to +7.77%     +0.598      -0.14%
ss      ``scan_en``         66     -0.88%  -2.27 to 0.00%      0           -0.88%
ff      register            149    +3.90%  0.00 to +5.79%      +0.108      +1.61%
ff      ``hit_ready`` etc.  45     +3.76%  0.00 to +5.74%      0           +3.76%
ff      ``scan_en``         6      -3.25%  -4.62 to 0.00%      0           -3.25%
======  ==================  =====  ======  ==================  ==========  ======

At ss the error is the launch latency. The top's clock tree is about 5.7 ns
deep, and the estimate makes it 0.48 to 0.81 ns longer (0.34 to 0.66 ns with
the net-total factors). Its 24 root nets, which the tree builder routes with
a non-default rule of double spacing, carry 1.36 times their extracted
capacitance with the net-total factors (1,694 against 1,250 fF), while the
other 1,883 clock nets carry 1.01 times and the signal nets 0.97 times. The
trunks run on met3 and met4, whose capacitance the partition's paths raised
by 10%. A per-layer value cannot tell a double-spaced trunk from a packed
wire. At ff the ports ``hit_ready`` and ``test_mode`` and the paths of the
output buffer read up to 5.74% high in their data alone, on short nets of
many pins. Without the latency change the top's worst data paths are -7.66%
at ss (``u_registers.group_data[25]_reg/D``) and +8.73% at ff
(``col_window_start``).

Whether one set of per-layer factors can serve both levels was tested on a
linear model of every path's delay in the capacitance and resistance of met1
to met4 and the four via layers, built from one step on each, at both
corners of cg-r6 and pp-r5 (800 paths), with the net-total factors as the
starting point. For each bound the set of least worst error was found, and
the best one was checked by timing. The results are given in the following
table (worst error in percent over the four database-corners).

====================================================  ========  ========================
Factors on the net-total RC                           Worst     met1 to met4 capacitance
====================================================  ========  ========================
none                                                  9.57
capacitance only, any value, timed                    5.03      1.10, 0.66, 0.91, 1.18
capacitance only, within 20%                          5.33      0.98, 0.80, 0.92, 1.00
capacitance, resistance and vias, within 20%          5.26
====================================================  ========  ========================

No set meets 5% on both levels. The best one, timed, gives 3.22% and 3.02% on
the partition but 5.03% at ss and 5.00% at ff on the top, and only by putting
met2 at two thirds of the capacitance that OpenRCX extracts per routed micron,
where the estimate's met2 length equals the routed one. It fits these two
databases rather than the wires, so it was not taken. A separate ff set for
both levels gets to 5.53% with every factor within 10% of the net-total
values, and below 5% only with met2 at 0.80 (4.74%) or 0.70 (4.54%), the same
departure. On the data paths alone no
capacitance set does better than 6.5%, because the partition's short output
paths (``hit1_window[1]``, -7.05% at ss on cg-r6) and the top's ``hit_ready``
paths err in opposite directions.

5. Stage margins
================

``make stage-margins`` (``scripts/stage_margins.py``) times the 200 endpoints
of least routed slack on each stage's database at ss in the func mode, with
the set-up's RC, and requires every stage's slack less its margin to be no
more than the routed, extracted slack. It runs on the final database of each
level, the top with its partition views (``make stage-margins-column_group``
and ``stage-margins-pixel_periphery``). Required is the largest amount by
which a stage's slack exceeded the routed slack, mean the mean of that
difference. A stage whose required figure exceeds its margin overstated the
routed slack by the difference. The figures are given in the following
table (ns).

======  ======  ==============  ==============  ==============  =========  =========  =========
Stage   Listed  cg-r11-rc       cg-r8-rc3       cg-r8-rc        cg-r8b     cg-r6      pp-r5
                req. / mean     req. / mean     req. / mean     required   required   required
======  ======  ==============  ==============  ==============  =========  =========  =========
synth   2.45    2.18 / 0.33     2.17 / 0.55     1.67 / 0.52     2.17       2.28       7.98
place   2.65    1.68 / 1.28     2.58 / 1.23     2.06 / 0.79     1.68       1.69       1.69
cts     1.30    0.06 / -0.10    0.41 / 0.11     1.23 / 0.09     0.22       0.39       0.45
grt     0.60    0.16 / -0.09    0.32 / 0.18     0.32 / 0.07     0.19       0.25       1.11
======  ======  ==============  ==============  ==============  =========  =========  =========

Run cg-r11-rc was built with the listed margins, cg-r8-rc3 with 2.15 ns at
placement and the others listed, and cg-r8-rc with 1.86 ns at placement and
1.00 ns after the tree. Runs cg-r6 and pp-r5 were built with the first
estimate. Runs cg-r6 and cg-r8b are timed with the net-total factors, the
others with the set-up's RC. The placement margin covers what the tree stage
does to the ideal-clock timing: its clocks, and the hold repair that puts a
1.1 ns delay gate behind ``rst_core_n`` and slows the reset recovery paths. In
cg-r8-rc global route added a second gate on the same paths, which the tree
stage had not seen, so placement overstated the routed slack by 0.20 ns and
the tree by 0.23 ns on ``cfg_rdata[*]_reg/RESET_B``. The margins were then
raised to 2.15 and 1.30 ns for run cg-r8-rc3, which needed 2.58 ns at
placement on ``cfg_rdata[19]_reg/RESET_B``, so the placement margin is now
2.65 ns. With the listed margins the check passes on cg-r8-rc3 at every stage
(``stage_margins_cg_r8_rc.txt`` in ``excerpts/``). The margins hold as bounds,
and they also set how hard each stage repairs, so the partition was rebuilt
with them.

Run cg-r11-rc, that rebuild, passes at every stage. Its placement needs
1.68 ns, on the reset recovery of ``u_state.valid_c5_reg`` (2.493 ns at
placement, 0.815 ns routed), and its synthesis 2.18 ns on
``record_window[2]_reg/D``. After the tree and at global route the stages
need 0.06 and 0.16 ns, and their mean figures are below zero, so on average
those stages read less slack than the routed database. Margins of 0.05 ns
fail at global route (``make stage-margins-broken``).

The top fails. Its synthesis margin would have to be 7.98 ns, because its
synthesized netlist has no wires while its register paths cross the block
(``u_registers.group_data[25]_reg/D``, 9.20 ns at synthesis, 1.21 routed).
Its global-route figure, 1.11 ns on ``u_merge.g_boundary[3]``, includes the
post-route repair rounds of pp-r5. Both levels read the one list of the
set-up, so the top needs either margins of its own or figures from a routed
database with the calibrated RC.

At the top, built by make in run pp-r8, the stages overstated the routed
slack of its 200 worst endpoints by up to 7.97 ns at synthesis, 2.71 ns at
placement, 0.83 ns after the tree and 0.86 ns at global route (means 3.84,
1.56, 0.03 and 0.22 ns). The tree stays within the kit's margin, while the
other three exceed it, so the check holds the top to a list of its own
(``flow/pixel_periphery/margins.list``: 8.40, 2.85, 1.30 and 0.90 ns), fitted
on that run. The kit's margins remain the repair targets at both levels.

6. The signed-off span-8 top
============================

On the final database of run pp-r6e, timed with the flow SDC in which the
scan enable is now a multicycle path of two periods, the scan enable paths
leave the 200 worst, and the check gives::

    FAIL 200 paths at ss_100C_1v60: mean error 3.11%, worst 5.93% at u_registers.link_words[31]_reg/D, limit 5.0%
    FAIL 200 paths at ff_n40C_1v95: mean error 3.63%, worst 24.36% at u_output_buffer.prefetch[108]_reg/D, limit 5.0%

All the ff paths over the limit start at five of the 32 read data pins of
the output buffer SRAM (bits 2, 12, 28, 29 and 31 on pp-r6c's database). The
check's global route enters each from the met4 pin, runs along the gcell row
on the macro's edge to its corner and back (150 to 390 um of met3 guide
against 34 to 54 um routed), so the estimate loads the pin with about 80 fF
where OpenRCX finds about 10. The SRAM's typical view ends its table at
27.6 fF, and the late derate of 2.29 turns the extrapolation into about
13 ps per fF. The other 180 ff paths stay within 3.71%. No per-layer factor
corrects a detour, and a met4 adjustment of 0 left it as it was. At ss the
rest of the error is the launch clock's latency (0.65 ns late on average on
pp-r6c's paths), where met3 capacitance carries most of the weight. Scaled by
0.88 at every corner, met3 brought the top to 4.36% worst at ss on pp-r6c's
detailed database and kept the partition at 3.43% and 2.52%; these figures
come from the same paths the factor was fitted on, and the factor is not in
the set-up. The stage margins of the top fail on pp-r6e (7.93, 3.02, 2.68
and 0.77 ns needed), whose placement and tree used the first RC estimate.

7. Per-level set-up and the read pins
=====================================

A routed database keeps the guides of its route stage, and global routing
skips every net that already has wires, so the check's estimate on a final
database is made from the flow's own global route. The detours of section 6
were therefore in the flow's route stage too. The SRAM's met2 and met4
obstructions leave the gcell row of its read pins without a crossing to the
row above, while met1 and met3 stay open along it, and the top's global
route settings now close those two layers along that row (run record r8,
section 2). A fresh global route of pp-r6e's final placement with the
setting gave 2.16% mean and 8.56% worst at ff, with no SRAM path over 5%.
The worst paths left are three column inputs into the partitions, 0.080 ns
long, whose 3 um nets get a whole gcell of guide.

The met3 factor of 0.88 is applied at the top only, as a setting of the
level (``design(rc_factors)``) that every stage, the check, the stage-margin
sessions and the flat timing export read through the same procedure. Two
partition builds with the factor in the set-up failed detailed routing
(run record r8, section 3), so the partition keeps the calibrated set-up of
cg-r11-rc, with which it passes.

On the final database of run pp-r8, the first top built by make with both
settings, the check gives::

    PASS 200 paths at ff_n40C_1v95: mean error 0.48%, worst -4.15% at u_registers.link_event_reg/D, limit 5.0%
    FAIL 200 paths at ss_100C_1v60: mean error 1.94%, worst -5.78% at u_merge.g_group[6].g_lane[0].data[192]_reg/SCE, limit 5.0%

No SRAM path is among the misses. At ss the estimate is now short on the
worst path, so the met3 factor that was fitted on pp-r6c's paths goes too
far there, and it needs a fit on pp-r8's paths.

8. The top's met1 factor (build r9)
===================================

The worst path of pp-r8 at ss ran on the merge's scan-enable chain, most of
whose length is on met1. A sweep of the met1 and met3 factors over pp-r8's
200 worst paths at ss and ff (run record r9, section 3) gave a met1 factor
of 1.15 beside met3 at 0.88, both in the top's ``design(rc_factors)``
(commit 544fe10). On the final database of pp-r9, the top built by make with
that setting, the check gives a pass at both corners::

    PASS 200 paths at ss_100C_1v60: mean error 2.44%, worst -4.74%, limit 5.0%
    PASS 200 paths at ff_n40C_1v95: mean error 0.84%, worst -3.87%, limit 5.0%

The partition of the same build (cg-r14) equals cg-r11-rc and passes as in
section 6. The factors were fitted on pp-r8's paths and measured on pp-r9's,
a second database routed from the same placement with the new estimate.

9. The release run (build r11)
==============================

The release run (``make signoff RECORD=1`` from an empty build folder at
commit f3fd10d, runs cg-r15 and pp-r11) ran the check at both levels on
their final databases in ``make checks``::

    PASS 200 paths at ss_100C_1v60: mean error 1.04%, worst -3.14% at record_window[2]_reg/D, limit 5.0%      (column_group)
    PASS 200 paths at ff_n40C_1v95: mean error 1.02%, worst -2.39% at record_window[5]_reg/D, limit 5.0%      (column_group)
    PASS 200 paths at ss_100C_1v60: mean error 2.44%, worst -4.78% at u_merge.g_group[6].g_lane[0].data[195]_reg/SCE, limit 5.0%
    PASS 200 paths at ff_n40C_1v95: mean error 0.80%, worst -3.89% at u_registers.link_event_reg/D, limit 5.0%

The top's placement and route equal pp-r9's; its repair differs by the ECO
file's partition output buffers, so this is the same placement measured a
second time, not a new one. The stage margins on the same databases are
given in the following table (ns needed against the list each level uses).

==========  ===================  ===================
Stage       Partition (kit)      Top (own list)
==========  ===================  ===================
synthesis   2.17 / 2.45          7.95 / 8.40
placement   1.68 / 2.65          2.74 / 2.85
tree        0.06 / 1.30          0.79 / 1.30
global      0.16 / 0.60          0.69 / 0.90
==========  ===================  ===================

10. Build r12
=============

Build r12 (run record r12) kept build r11's partition and the top's stages
through routing and repaired the top again. On its final databases the RC
correlation passes at both levels: partition ss mean 1.04%, worst -3.14%,
ff 1.02%, -2.39% (the database of cg-r15); top ss 2.45%, -4.78%, ff 0.82%,
-3.93%. The stage margins pass at the partition with the kit's list (2.17,
1.68, 0.06, 0.16 ns needed) and at the top only with the top's own list
(7.96, 2.74, 0.79, 0.84 ns needed against 8.40, 2.85, 1.30, 0.90; first
recorded as 0.68 at global route, run record r13).

11. Build r13
=============

Build r13 (run record r13), the release run of release 1.1, built both
levels from an empty folder and gave the final databases of build r12 byte
for byte. The RC correlation and stage margins in its ``make checks``:
partition ss mean 1.04%, worst -3.14%, ff 1.02%, -2.39%; top ss 2.45%,
-4.78%, ff 0.82%, -3.93%; stage margins at the partition with the kit's
list (2.17, 1.68, 0.06, 0.16 ns needed) and at the top only with the top's
own list (7.96, 2.74, 0.79, 0.84 ns needed against 8.40, 2.85, 1.30, 0.90;
first recorded as 0.68 at global route, run record r13).
These are build r12's figures, as the databases are the same.

12. Open
========

- No one per-layer set meets 5% on both levels (section 4): the top passes
  only with its own met3 and met1 factors on top of the set-up's (sections
  7 and 8), and its clock trunks would need an estimate that knows their
  spacing for one set to serve both.
- The partition's margin against the 5% limit is small (4.4% on the fitted
  databases, 4.2% on cg-r4, 3.9% on cg-r8-rc3, 3.1% on cg-r11-rc). The error
  comes from the estimate's stub to every pin of the reset buffers and clock
  leaves, which per-layer values can only average.
- The top's stage margins pass only with the top's own list, fitted on
  pp-r8 and met on pp-r9, pp-r11, pp-r12 and pp-r13. The top's factors have
  been measured on one placement only (pp-r9, pp-r11, pp-r12 and pp-r13
  share it).
- The tt corner was not checked.
