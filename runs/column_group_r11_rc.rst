=======================================================================
Run record: column_group on the merged flow with calibrated RC (r11-rc)
=======================================================================

1. Run
======

``make column_group-all`` was run on six threads from an empty build folder
at commit 345670e, which joins the span-8 RTL, the 0.15 pF load on the
register-port outputs and the records of the main line to the calibrated
set-up. Every pre-route stage estimates wires with the per-layer RC
calibrated to OpenRCX, placement removes rebuffer chains and moves cells out
of the macro halos, and the stage margins are 2.45, 2.65, 1.30 and 0.60 ns.
This is the first clean rebuild with the placement margin of 2.65 ns. Stage
times were 88 s for placement, 14 s for the tree, 1,135 s for routing and
642 s for repair. The top was not built.

Sign-off ran on the final database into a fresh folder without ``--record``,
and the RC correlation (``make column_group-rc-correlation``) and stage
margins (``make stage-margins-column_group``) were run after it.

2. Result
=========

Sign-off failed only its record check, with 27 checks passing::

    FAIL  record       17 of 18 items passed, 0 s
            fail cell_area_um2: 47617, recorded as 44685 (within 894)
    SIGNOFF FAIL column_group (not signed off): 27 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, goals, faults

The faults of run cg-r9-rc (router shorts into ``u_bank.u_sram``, an m3.2
spacing error and a clock leaf input at 0.533 ns) did not come back.
Detailed routing ended with no violation and no antenna net, and post-route
repair cleared its 69 slew and capacitance misses in three rounds. Routing,
DRC and LVS found no short and no spacing error. The worst slew is 0.322 ns
at ``u_bank.u_sram/addr1[3]`` at ss, and clock pins reach 92.9 ps at tt.

Setup slack is +0.879 ns at ss, on the reset recovery from ``rst_core_n``
to ``u_state.valid_c5_reg/RESET_B``. Hold slack is +0.083 ns at ff, from
``u_table.g_row[8].value[3]_reg/Q`` to ``table_data[2]_reg/SCD``. Power on
the workload is 13.47 mW, and the wire length is 206,592 um.

3. Cause of the failing check
=============================

The record check holds the cell area within 2% of the partition's recorded
run, cg-r10 (44,685 um2), and this run has 47,617 um2, 6.6% more. To find
the stage that adds it, the placement stage was run again on this run's
floorplan database with the first RC estimate and every other setting equal.
The cell area after placement by origin of the cells is given in the
following table.

=============================================  ===========  ============  ==========
Cells (name prefix)                            calibrated   first est.    added
=============================================  ===========  ============  ==========
slew repair (``place``, ``load_slew``)         5,721 um2    4,573 um2     +1,148 um2
long-wire buffers (``wire``, ``max_length``)   1,623 um2    1,145 um2     +478 um2
setup repair (``rebuffer``, ``clone``)         689 um2      126 um2       +563 um2
synthesized logic, after sizing                33,232 um2   32,454 um2    +778 um2
port and fanout buffers                        2,266 um2    2,238 um2     +28 um2
total                                          43,530 um2   40,536 um2    +2,994 um2
=============================================  ===========  ============  ==========

The difference at placement (2,994 um2) is the whole difference at sign-off
(2,932 um2). The calibrated estimate gives met3 1.62 times the capacitance
and met2 2.0 times the resistance of the first estimate at ss, so the first
slew repair of timing-driven placement found 621 slew misses (469 with the
first estimate), and 441 endpoints fell under the 2.65 ns margin (59). Run
cg-r8-rc3 carried the same premium (7.3% over cg-r6). The area follows from
the calibrated set-up itself, so the flow was not changed. The record
stands until a run with this set-up is recorded with ``--record``.

4. Checks of the run
====================

The RC correlation passes at both corners on the 200 endpoints of least
routed slack, as given in the following table.

=============  ==========  ==========  ===============================
Corner         mean error  worst       at
=============  ==========  ==========  ===============================
ss_100C_1v60   1.04%       -3.14%      ``record_window[2]_reg/D``
ff_n40C_1v95   1.02%       -2.39%      ``record_window[5]_reg/D``
=============  ==========  ==========  ===============================

The ``cfg_busy`` output, cg-r10's worst path, is no longer among the 200.
Timed with the same script over 2,000 paths, it reads +4.62% at ss and
+1.92% at ff (0.176 and 0.025 ns of it in the launch clock's latency). With
every layer 30% high the check fails as it must (6.30% at ss, 8.36% at ff).

The stage margins pass at every stage, as given in the following table.

=======  ===========  ===========  ================================  ===================
Stage    needed (ns)  listed (ns)  worst endpoint                    stage, routed (ns)
=======  ===========  ===========  ================================  ===================
synth    2.18         2.45         ``record_window[2]_reg/D``        3.842, 1.671
place    1.68         2.65         ``u_state.valid_c5_reg/RESET_B``  2.493, 0.815
cts      0.06         1.30         ``u_state.start_c4[2]_reg/D``     2.216, 2.159
grt      0.16         0.60         ``u_state.start_c4[0]_reg/D``     2.498, 2.338
=======  ===========  ===========  ================================  ===================

Margins of 0.05 ns fail at global route (``make stage-margins-broken``).
Slack by the flow's own estimate was +1.635 ns at placement, +0.998 ns after
the tree and +0.509 ns at global route.

5. Comparison
=============

The run compares with cg-r10, the partition built with the first RC
estimate, as given in the following table.

===================================  ============  ============
Figure                               cg-r10        cg-r11-rc
===================================  ============  ============
verdict                              SIGNOFF PASS  SIGNOFF FAIL
failing checks                       none          record
setup slack at ss                    +0.698 ns     +0.879 ns
hold slack                           +0.050 ns     +0.083 ns
power on the workload                13.46 mW      13.47 mW
cell area (sign-off)                 44,685 um2    47,617 um2
wire length                          205,294 um    206,592 um
RC correlation, mean at ss           2.66%         1.04%
RC correlation, worst at ss          -6.69%        -3.14%
RC correlation, mean at ff           2.95%         1.02%
RC correlation, worst at ff          -5.93%        -2.39%
stage margins                        4 of 4 pass   4 of 4 pass
===================================  ============  ============

6. Not run
==========

The top was not built on this partition. The scan-shift, reset and flat
timing checks were not run on this database, and the tt corner was not
checked for correlation.

7. Recorded sign-off
====================

The calibrated set-up was then taken into the main line (commit 7112f89,
which differs from 345670e in records only, and 462072f's router retry in
the repair rounds, which acts only when the router stops). Sign-off was run
again on the same database with ``--record`` into a fresh folder, and
``runs/signoff.csv`` holds its figures::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS column_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

This run, cg-r11-rc, is the partition that the top reads from here on.
