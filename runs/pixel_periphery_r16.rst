==========================================================================
Run record r16: build r16, the release run of commit de0a26b
==========================================================================

1. What was run
===============

Build r16 lays out the repairs of build r15's RC correlation and stage
margin misses (run record r15, section 7) together with build r15's supply
grid, core reset clear and routed check. Its flow differs from build r15's
in three ways, all at commit 670069f: every session that times extracted or
estimated wires reads the constraints after them (``read_extraction``), the
partition estimates met1 capacitance at 1.4 times the set-up's, and global
route's setup margin is 0.70 ns. Commit de0a26b changes only comments of the
top's grid script.

The release run is ``make -k -j2 signoff RECORD=1`` in a clean clone with an
empty build folder. Its first start, of commit de0a26b, signed off the
partition and ended with its machine while the top was in its repair stage
(section 3). The run was started again on a new machine, in a clean clone of
commit e3aa731 with an empty build folder; commit e3aa731 changes only
documents against de0a26b, so every stage's inputs are the same. The second
start reproduced cg-r20: the same sign-off figures and the same RC
correlation, with shorter stage times.

=========  ===============  ==================================================
Run        Level            State
=========  ===============  ==================================================
cg-r20     column_group     GDS, views, SIGNOFF PASS, project checks below
pp-r17     pixel_periphery  not finished (section 3)
=========  ===============  ==================================================

2. Partition, run cg-r20
========================

Stage times, first start: synthesis and floorplan under a minute, placement
195 s, clock tree 23 s, route 1,048 s, repair 586 s, closing 0 s (the
partition has no closing rules), final 12 s, views 3 s. Second start:
placement 50 s, clock tree 8 s, route 602 s, repair 387 s, final 11 s,
views 3 s.

Sign-off (``signoff run signoff/column_group.toml --record``): **SIGNOFF
PASS**, 27 checks passed; lock is not applicable in the clone, and record
wrote 16 figures to ``runs/signoff.csv`` in place of comparing them.

=======================  ==========================================
Figure                   cg-r20
=======================  ==========================================
setup, ss                +0.751 ns
hold                     +0.076 ns
cell area                48,273 um2
power, tt                13.443 mW
static drop              3.32 mV (0.18%)
DRC, LVS                 clean
router violations        0
=======================  ==========================================

The route stage's picture is ``runs/pictures/column_group_routed_r20.png``
(second start).

Project checks on cg-r20's final database, in the same run:

=========================  ==================================================
Check                      Result
=========================  ==================================================
stage margins              PASS: 2.22, 1.73, 0.43 and 0.42 ns needed against
                           2.45, 2.65, 1.30 and 0.70 (worst at global route
                           u_state.start_c4[0]_reg/D, 2.446 ns at global
                           route, 2.035 routed); final +0.751 ns; margins of
                           0.05 ns fail
RC correlation             PASS: ss mean 1.14%, worst +3.58%
                           (cfg_rdata[8]_reg/RESET_B); ff mean 2.48%, worst
                           +4.09% (table_data[7]_reg/D); the estimate 30%
                           high fails at ss (+8.37%)
scan shift                 both chains of 346 flops; the broken chain and
                           the late scan_en fail
RC correlation with the    PASS: ss mean 0.98%, worst -4.75%; ff mean
set-up's RC alone          1.18%, worst -4.33%; both worst at
                           table_data[3]_reg/D (second start, the final
                           database read by scripts/rc_correlation.tcl with
                           SETUP_RC=1, as make
                           column_group-rc-correlation-setup runs it)
=========================  ==================================================

3. Top, run pp-r17
==================

Started in the same run once the partition's views were written. Its
synthesis ran beside the partition's stages. The stages that ended, with
the flow-mode figures of their reports (``build/pixel_periphery/reports``);
the second start gave the same figures as the first at every stage that
both ended:

==========  ===========  ===========  ==============  ==============  ===========================
Stage       First (s)    Second (s)   Setup (ns)      Hold (ns)       Notes
==========  ===========  ===========  ==============  ==============  ===========================
floorplan   21           16
place       2,047        1,726        +1.645          -0.910          hold is repaired later
clock tree  678          360          +0.897          +0.043
route       9,560        6,883        +0.763 (grt)    +0.017 (grt)    48 router violations and 1
                                                                      antenna net left after
                                                                      three antenna rounds, for
                                                                      the repair rounds
==========  ===========  ===========  ==============  ==============  ===========================

The route stage's repair at global route, at a margin of 0.70 ns, ran
about an hour in the first start, and detailed routing took three antenna
rounds. The first start's repair stage was stopped in its second round when
its machine ended. In the second start the repair stage's rounds gave:

=====  ======  ===========  =====  =====  ========  =======  ==========
Round  Misses  Clock slew   Sized  Clock  Buffered  Routed   Router
       before  misses (tt)         sized            again    violations
=====  ======  ===========  =====  =====  ========  =======  ==========
1      1,386   99           241    11     60        882      0
2      304     10           47     2      15        188      0
3      143     0            23     0      5         61       0
4      33      0            4      0      1         10       0
5      52      0            1      0      1         2        0
6      32      0            1      0      1         2        0
7      31      0            1      0      1         2        0
=====  ======  ===========  =====  =====  ========  =======  ==========

No round found a partition input under the 130 ps hold rule. From round 5
on, each round changed two nets and left about 30 slew and capacitance
misses. Round 8, the stage's last, mended one more, and the stage ended in
10,490 s with 34 slew and capacitance misses left for the closing stage,
no router violation, no antenna net, setup +0.018 ns and hold +0.023 ns in
flow mode (``reports/repair/summary.txt``). Setup fell from +0.281 ns after
round 1 to +0.017 ns after round 4. Timed in ``func`` at ss on the stage's
extraction (flow/lib/timing.tcl, run by hand), the worst path is +0.020 ns:
from the input ``hit_ready`` (5.0 ns budget) through a hold delay cell
``hold79586`` (dlygate4sd3_1, 1.450 ns, 0.494 ns slew into a 0.032 pF
load) and the output buffer's count logic to
``u_output_buffer.outstanding[2]_reg/D``; the next path has +0.228 ns. The
cause of the delay cell on that input is not traced. The closing stage was
running when the session's work was landed, and the stop ends it; the same
make command in the same clone starts it again from the repair stage's
database.
