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
pp-r17     pixel_periphery  repair stage; no final database (sections 3 to 5)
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
cause of the delay cell on that input is not traced. The second start's
closing stage was stopped with its session, so the top has no final
database (section 4).

4. Closing stage of the top
===========================

The closing rules of commit 15729c3 (``flow/pixel_periphery/closing.tcl``)
give a signal net's driver its next size and stop the stage on a driver
that has none. buf_12 is the largest buffer that the kit allows (buf_16 is
in the dont-use list), so a buf_12-driven signal net over a limit stops the
stage with 'has no closing rule', and ``make signoff`` ends before the
top's final stage. A ``make -j2 signoff`` of commit 15729c3 from a clean
checkout stops there at net70398, driven by place70400, a buf_12 repeater
of the placement stage. A miss named
by a top-level port stopped the stage as 'pin not found', and a net driven
by a partition or SRAM output had no rule.

Third start. A clean clone of commit 15729c3 with an empty build folder,
``make -k -j2 signoff RECORD=1``, started at 22:30 UTC; commits 90e8f2d to
19ff1e5, which change the closing rules, the checks' output and documents
and no input of a stage before the closing stage, were pulled into it
before its top's closing stage. Its partition gave cg-r20's sign-off again
(SIGNOFF PASS, 27 checks, setup +0.75086 ns, hold +0.076306 ns,
48,273 um2, 13.443 mW), and its top gave pp-r17's placement (+1.645 ns,
-0.910 ns) in 2,794 s, its clock tree in 692 s and its route stage in
12,433 s (48 router violations and 1 antenna net after three antenna
rounds, as in the second start), beside other work on the machine. Its
repair stage was in its first round when this record was written.

Dry closing rounds, run cl-d1. ``flow/lib/closing_round.tcl`` with
``ROUND=1 DRY=1`` in a separate folder, on the third start's first
detailed-routed top (``5_route_detailed.odb``, before the route stage's
antenna rounds and before the repair rounds), extracted by
``flow/lib/extract.tcl``. It reads 1,400 misses, the repair stage's work
among them:

=========  =================================================================
Rules of   Result
=========  =================================================================
15729c3    stops at the first miss: 'pin axi_bresp[0] not found' (a port)
54ff60d    ports read to their nets; stops at lane_time[87], driven by
           partition u_group4 ('its driver is a block')
19ff1e5    every miss read to a rule: 187 drivers sized, 58 nets split
           (partition pins among them, each to a buf_4 at the pin), 5
           buffers and 4 clock buffers copied, 330 nets to route again
=========  =================================================================

Probes on the partition, in a separate folder: the whole closing stage
(``flow/lib/closing.tcl``) on cg-r20's repaired database of the third
start, with the top's rules and round 1's misses forced. With a buf_12 net
and a nor3_4 net forced (rules of 19ff1e5 for these cases): round 1 copied
the buf_12 (3 of 5 loads) and put a new buf_12 on the nor3_4 net (2 of 3
loads), with 0 router violations; round 2 found no miss, setup +0.601 ns
and hold +0.053 ns in flow mode. With an SRAM output net forced, a buffer
meant for the SRAM's pin at (30, 269) um was legalized to (11.96, 65.28) um,
since the rows beside the SRAM are full, and the pin then missed its
capacitance limit (0.04 pF against 0.028) in every later round; so the
rule puts one buffer at a block's pin per net and stops the stage when a
miss is left after it.

``make closing-split`` tests the rules on the partition's placed database:
a buf_12 net split to a copy, a flop net to a new buffer, an SRAM output
buffered at its pin and stopped on a second miss, and an output port read
to its net; a broken case puts one moved load back after each split.
At the time of this section the rules had not run on a repaired top
database; section 5 gives their first runs there.

5. Fourth start: the repair stage again, and the closing rules on the repaired top
==================================================================================

The third start's build folder was kept. Its repair stage, stopped in its
first round, was started again from its stamp at 04:57 UTC with ``make -k
-j3 signoff RECORD=1``, in the same clone pulled to commit a1f3782, which
changes only documents against 19ff1e5. The partition's sign-off ran again
beside it: SIGNOFF PASS, 27 checks, the figures of cg-r20. The repair
stage's eight rounds gave the second start's rounds 1 to 7 (section 3)
count for count; round 8 found 31 misses, sized one driver and buffered one
net, and the stage stopped at its limit of eight rounds. It ended at 10:06
UTC in 18,891 s, beside the partition's sign-off and the probes below, with
the second start's figures: 34 slew and capacitance misses left, no router
violation, no antenna net, setup +0.018 ns and hold +0.023 ns in flow mode
(``reports/repair/summary.txt``). Rounds 5 to 8 took 91 minutes (round 4's
database was written at 08:26 UTC, round 8's at 09:57).
From round 5 on each round sized the same kind of driver and buffered one
net, and the stage tries each time to buffer ``place70399/A``, which fails
with RSZ-3006 since one of its loads is the pin ``time_window[2]`` of
partition u_group2 (``dont_touch``).

Dry closing round, run cl-d2. ``flow/lib/closing_round.tcl`` with
``ROUND=1 DRY=1`` and the rules of 19ff1e5, in a separate folder, on the
database and extraction of the fourth start's repair round 1: every miss
was read to a rule (buf_12 nets copied, net70398 among them, flop and gate
outputs split to new buffers, drivers sized, clock nets split), 83 nets to
route again, no stop.

Closing probe, run cl-p1. The whole closing stage (``flow/lib/closing.tcl``,
rules of 19ff1e5) in a separate folder on the database and extraction of
the fourth start's repair round 5, on three threads (the release run's top
stages use twelve, so its routing differs in detail):

=====  ======  ===============================================================
Round  Misses  Change
=====  ======  ===============================================================
1      31      net70398 (driven by the buf_12 place70400, the net that stopped
               the closing stage of commit 15729c3) and slew_net79650 (a
               buf_12) each split to a copy of the driver; two clock nets
               split; 12 nets routed again
2      18      the clock gate of merge group 5, lane 0, stage 6 sized to
               sdlclkp_4; place70401 sized to buf_6; two clock nets split;
               12 nets routed again
=====  ======  ===============================================================

Its later rounds had not ended when this record was written. The release
run's closing stage started at 10:06 UTC on the repair stage's database.
Its round 1 read 34 misses and made the same kind of changes as the
probe's: net70398 split to a copy of place70400, slew_net79652 (a buf_12,
7 of 13 loads) to a copy of its driver, two clock nets split, 12 nets to
route again; it was routing them when this record was written. The top
therefore still has no final database of the present flow.
