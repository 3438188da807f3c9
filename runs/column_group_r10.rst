=====================================================================
Run record: column_group with refitted stage margins (r10)
=====================================================================

1. Run
======

``make column_group-all`` was run on four threads from a clean checkout of
commit 1d008ac, whose stage margins were refitted to run cg-r8: synthesis
3.60 ns (was 2.45), the tree 1.25 ns (1.00) and global route 0.75 ns (0.60),
placement unchanged at 1.86 ns. Routing took 721 s and repair 256 s. The
sign-off command, the stage-margins check and the RC correlation were run on
its final database.

2. Cause
========

On cg-r8 the stage-margins check failed three of four stages::

    FAIL  synth      3.475     3.48    2.45   0.494  u_table.g_lookup[1].tot[4]_reg/D (5.845 at synth, 2.370 routed)
    FAIL  cts        1.124     1.13    1.00   0.421  lane_start[14]_reg/D (3.471 at cts, 2.346 routed)
    FAIL  grt        0.611     0.62    0.60   0.341  u_table.g_lookup[1].tot[4]_reg/D (2.980 at grt, 2.370 routed)

The margins of cg-r6 no longer covered the partition once its register-port
outputs carried 0.15 pF (run cg-r8). The synthesis margin is only a listed
figure, and the tree and global-route margins are the targets of those
stages' timing repair, so the partition was rebuilt with them.

3. Result
=========

The check passes every stage on cg-r10::

    PASS  synth      3.031     3.04    3.60   0.459  u_splitter.update_closes[6]_reg/D (3.728 at synth, 0.698 routed)
    PASS  place      1.541     1.55    1.86   1.144  u_registers.hits[22]_reg/RESET_B (3.303 at place, 1.762 routed)
    PASS  cts        1.122     1.13    1.25   0.380  lane_start[15]_reg/D (3.502 at cts, 2.380 routed)
    PASS  grt        0.516     0.52    0.75   0.293  lane_start[15]_reg/D (2.895 at grt, 2.380 routed)

The figures compare with cg-r8 as given in the following table.

===========================  ============  ============
Figure                       cg-r8         cg-r10
===========================  ============  ============
verdict                      SIGNOFF PASS  SIGNOFF PASS
setup slack at ss            +0.646 ns     +0.698 ns
hold slack                   +0.050 ns     +0.050 ns
cell area (sign-off)         44,644 um2    44,685 um2
power on the workload        13.45 mW      13.46 mW
stage margins                3 of 4 fail   4 of 4 pass
RC correlation, worst path   -6.73% ss     -6.69% ss
RC correlation, mean         2.41% ss      2.66% ss
===========================  ============  ============

The RC correlation still fails on one path, the register port's ``cfg_busy``
output, whose estimate is 0.36 ns short of the extraction at ss, 0.20 ns of
it in the launching clock's latency::

    cfg_busy      5.398     5.037    -6.69     -0.200  cfg_busy_reg/Q

Every other path of the 200 is within 5%. The clock wires of the first
estimate carry half the resistance of the extraction, which the calibrated
set-up corrects (pending list, ``rc_correlation``).
