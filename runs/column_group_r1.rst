==========================================================
Run record: column_group, first full pass to GDS (r1)
==========================================================

1. Run
======

The partition went from the flow's synthesis through scan replacement, the
floorplan with the turned history bank, the power grid, placement with scan
stitching, the clock tree, global and detailed routing (capped at 12
iterations), fill and GDS, at commit d77d172 with four threads. The routed
database was then judged by a whole sign-off run on a saved copy
(``signoff run signoff/column_group.toml -D build=build/runs/cg_r1``).

2. Results
==========

Timing is met at every corner and mode with extracted parasitics. The figures
of the sign-off run are given in the following table.

=============================  ============  ==================================
Figure                         Value         Note
=============================  ============  ==================================
setup slack, func, ss          +0.229 ns     worst: rst_core_n recovery
hold slack, func, ff           +0.001 ns     after repair with a 20 ps margin
bank read, dout1 to register   +3.35 ns      half-cycle path of DR-11, estimate
pixel-state loop               +0.49 ns      one cycle, as planned
clock latency, ss              2.41 ns
clock skew                     0.56 ns
port register skew             0.16 ns
cell area                      42,774 um2    3,701 placed cells
utilization                    81.0%         cells, taps and bank over the core
power, workload                13.21 mW      9.08 mW in the bank
static IR drop                 0.04%         fed at the partition's met5 pins
router violations              49            NS metal on met4 at bank pins
DRC markers                    97            m4.1 and m4.2, the same places
antenna nets                   20
=============================  ============  ==================================

Sign-off passed 22 checks: lock, size, placement, crossings, equiv, rtl, grid,
design, parasitics, corners, slack, macros, lvs, constrained, exceptions, sdc,
bench, power, coverage, ir, gatesim and mutants. It failed these:

- ``routing`` and ``drc``: 48 ``NS_Metal/met4`` markers and one met4 spacing
  marker, all where signal wires land on the turned bank's met4 pins on its
  west and east faces (``net1 at 426.375 173.495 um``). The DRC deck reports
  the same places as ``m4.1 : min. m4 width : 0.3um`` (96) and ``m4.2`` (1).
- ``antenna``: 20 nets, such as ``net2 on met4 at u_bank.u_sram/wmask0[2]
  (ratio 1248.93, at most 400.00)``.
- ``electrical``: 146 pins over the SDC's 0.5 ns slew limit at ss
  (``place1451/X 0.8171 ns``), and ``u_bank.u_sram/dout1[27]`` at 30.58 fF
  against its 27.56 fF limit. The buffers were sized at global route, whose
  wire estimate was short of the routed wires.
- ``clocks``: clock-pin slew at the typical corner of 305 ps against 150 ps,
  108 of 692 pins, all behind five leaf buffers (``clkbuf_8``) that drive 19 to
  24 sinks each. The tree builder clustered up to 24 sinks within 60 um.
- ``structure``: ``test_mode`` is an unread input of the partition. The
  partition has nothing to bypass in test mode, so the port is listed under
  ``[[allow]]`` with that reason.
- ``record``: ``runs/signoff.csv`` had no row yet.

3. Fixes that followed
======================

- Routing and antennas: the bank's met4 pin access and an antenna repair
  after global and detailed routing, in the flow's route stage.
- Clock slew: smaller sink clusters in ``flow/column_group/clock.tcl``.
- Slew and capacitance: repair with margins at global route and a post-route
  repair stage.

The routed picture of this run is ``runs/pictures/column_group_routed_r1.png``.
