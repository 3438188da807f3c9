==========================================================
Run record: column_group, clock and bank pin buffers (r3)
==========================================================

1. Run
======

The partition was rebuilt from commit 2be4755 with ``make column_group-all``
on six threads: the bank raised onto the met3 pitch with met4 fences (run
cg-r2), leaves of at most 12 sinks within 40 um, a leaf of its own for each
bank clock pin, a clock buffer at the clk_core pin, a buffer on every switching
bank pin, a capacitance margin at global route, hold repair to 0.08 ns, and the
post-route antenna loop. The whole sign-off run was made on a saved copy with
``--record``, which wrote ``runs/signoff.csv``.

2. Results
==========

Sign-off passed 24 checks and failed four. The run compares with the earlier
ones as follows.

=============================  ===========  ===========  ===========
Figure                         cg-r1        cg-r2        cg-r3
=============================  ===========  ===========  ===========
setup slack, func, ss          +0.229 ns    +0.348 ns    +0.449 ns
hold slack, worst corner       +0.001 ns    +0.077 ns    +0.063 ns
router markers                 49           3            4
sign-off shorts                0            3            1
DRC markers                    97           0            0
antenna nets                   20           16           0
LVS                            pass         2 shorts     1 short
slew pins over 0.5 ns, ss      146          174          122
capacitance misses             1            0            0
clock-pin slew, tt             305 ps       300 ps       pass
power, workload                13.21 mW     n/a          13.41 mW
static IR drop                 0.04%        n/a          pass
=============================  ===========  ===========  ===========

The failing checks, in the tool's words::

    fail rules/Short/met1: 1 ... u_table.g_row[2].u_gate.gated_clk and vccd1 at 444.590 46.240 um
    fail shorts: 1 shorts: vccd1 [_1651_/VPB (152.95, 72.08)] with u_table.g_row[2].u_gate.gated_clk
    fail slew/func/ss_100C_1v60: 122 pins over; worst ANTENNA_68/DIODE 0.8147 ns (at most 0.5),
         u_table.g_row[6].u_gate.u_cell/GATE 0.8147 ns (at most 0.5)

The antenna check failed only on the pending row left from cg-r2, which has
since been removed. The short is the same kind as those of cg-r2, a met1 wire
of a time-walk row's gated clock against the power rail beside its clock gate.
The slew misses are now led by the row enables of the clock gates and their
antenna diodes, nets that the placement repair sized on estimated wires.

3. The project's own checks on this run
=======================================

- RC correlation: FAIL, worst 6.37% at ss and 6.99% at ff over 353 paths
  (mean 1.31% and 1.08%), against 5%. The worst path is the short port path to
  ``hit1_valid``, where global routing underestimates the output wire by 0.25
  ns (``excerpts/rc_correlation_cg_r3.txt``).
- Stage margins: FAIL at synthesis, placement and CTS, which need 2.45, 1.86
  and 0.49 ns against the listed 1.50, 0.60 and 0.30 ns; global route passes
  with 0.15 ns (``excerpts/stage_margins_cg_r3.txt``).
- Scan shift: both chains of 346 flops pass on this run's netlist, and all 31
  chains of the top pass on the top's clock-tree netlist with this partition
  (``excerpts/scan_shift_pixel_periphery_r3.txt``).

4. Next
=======

A post-route repair stage with extracted parasitics for the slew misses, the
short at the gated-clock row, and the layer RC and stage margins fitted to this
run. The routed picture is ``pictures/column_group_routed_r3.png``.
