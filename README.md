# Consett-EOC pixel periphery

Consett-EOC is the digital periphery of a 2,048-pixel monolithic sensor for
high-rate fixed-target beam lines: a pileup-resolving time-over-threshold
processor in sky130hd, closed at 80 MHz. Eight double-column record streams
from the matrix enter on the north edge. Each group reads and updates a
per-pixel history word in its own 256 x 32 SRAM, splits piled-up pulses, gives
each pulse a 10-bit timestamp in 6.25 ns bins and a ToT, and corrects time-walk.
The top joins charge-shared hits across the seven group boundaries, queues and
arbitrates them, frames each 6.4 us turn with a CRC-16 trailer in a 512 x 32
SRAM buffer, and sends one 32-bit word per cycle to the serializer in the notch
at the southeast corner. Registers are reached over AXI4-Lite on the west edge.

The design has two levels. The partition `column_group` holds one group and is
hardened once and placed eight times. The top `pixel_periphery` holds the
partitions, the merge, queues, arbiter, formatter, output buffer, link, AXI
slave and register bridge. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, the review table is
`doc/design_review.rst` and the integration notes are `doc/integration.rst`.

![Placed top level, run pp-r3: eight partitions in the north band, the channel, the south part with the output buffer, and the notch at the southeast corner](runs/pictures/pixel_periphery_placed_r3.png)

## Status

Not signed off. The partition has been taken to GDS three times and judged by
whole sign-off runs; the last (cg-r3) passes 24 checks and fails four. The top
has been placed, clock-tree built and globally routed on the partition's routed
views (pp-r3), and its detailed routing does not converge yet. The figures below
come from the runs named, at the commits given in the run table
(`runs/README.rst`); the latest figures are those of commit 2be4755.

The targets of the specification against the measured results are given below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80 MHz (12.5 ns) | partition routed and extracted: setup +0.449 ns at ss, hold +0.063 ns; top at global route: setup +0.657 ns at ss, hold +0.075 ns at ff | cg-r3, pp-r3 |
| Register clock | 40 MHz, synchronous | timed with clk_core, no false path between them | pp-r3 |
| Corners | ss 1.60 V 100 C, hold also at ff | all three corners, both modes | cg-r3 |
| Uncertainty | setup 3%, hold 50 ps | in the SDC of both levels; sign-off's sdc check passes | cg-r3 |
| Port budgets | columns 4.4 ns in, AXI 12.5 ns, hit link 5.0 ns out | in the SDC; early checks pass at both levels | CI |
| Throughput | one record per group per cycle, one word per cycle out | record_rate_pct 100.0, word_rate_pct 100.0 | bench, test=workload |
| Latency to the merge | at most 8 cycles, equal in every group | 7 cycles; 24 cycles record to link in all eight groups | bench, test=latency |
| Cells | about 37,000 (estimate) | about 50,300 synthesized (top 30,771, partition 2,441 x 8) | synth-r1 |
| Time-walk depth | 32 planned, 16 to 64 | 16 | synth-r1 |
| Starting utilization | 46% over the notched core | 48.9% at synthesis, 55.2% placed; 46% needs a 4,235.68 x 1,414.40 um die | utilization check, pp-r3 |
| Static IR drop | 3% per rail, 1.5% per level | partition passes (fed at its met5 pins); top not run | cg-r3 |
| RC correlation | within 5% on the 200 worst paths | worst 6.37% at ss, 6.99% at ff (mean 1.31%, 1.08%) | cg-r3 |
| Stage setup margins | none overstates the routed slack | needs 2.45, 1.86, 0.49, 0.15 ns against 1.50, 0.60, 0.30, 0.15 listed | cg-r3 |
| DRC, LVS | clean | partition: DRC clean, LVS one short; top not routed | cg-r3 |

## Closed and open

Closed: the specification and review table; the RTL of both levels at full
size; the reference model and the testbench (nine runs, all passing); coverage
(99.3% of lines, 98.4% of branches) and mutants (column_group 28 of 30 and 20 of
20, pixel_periphery 29 of 30 and 20 of 20); constraints by mode for both levels;
the flow through GDS for the partition, with timing met at every corner and mode,
DRC clean, no antenna violation and clock slew within limits (cg-r3); the scan
shift simulation through all 31 chains, with the partitions' reset held in shift;
the four-state reset simulation on the synthesized netlist.

Open, each listed in `signoff/pending` with its figure:

- Partition (cg-r3): one met1 short of a time-walk row's gated clock to the
  rail, seen by routing and LVS, and 122 pins over the SDC's 0.5 ns slew at ss.
- Top (pp-r3): detailed routing does not converge, because 263 nets cross the
  81.6 um channel at the notch's northwest corner, which holds about 250. A
  taller channel or the larger outline below is the next floorplan.
- Utilization: the cells exceed the estimate, so 46% needs a die of
  4,235.68 x 1,414.40 um (5,242,078 um2) with a 1,058.92 x 707.20 um notch,
  to be fixed at RTL freeze.
- RC correlation and stage margins are measured but not yet fitted.
- Flat timing of the top's clock-tree database with the routed partition misses
  hold by 27 ps at ff on column inputs into the partitions.
- Joining of hits whose pulses close in different windows (second review,
  case 5): a merge span of 8 cycles would do it but needs 47,704 top cells
  against the size bar of 33,300.
- The four-state reset simulation reads the RTL through Yosys's elaborated
  Verilog, because Icarus 13 does not elaborate two of the merge's files.
- The RTL is not frozen.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, mutants and coverage checks at both levels, takes `column_group` through
global placement, runs the early constraint checks on the placed partition and
on the synthesized top, and holds the placed partition to the floorplan and scan
targets. `.ci/run` installs what it needs and calls it.

`make column_group-all` and `make pixel_periphery-all` build each level to GDS,
views and pictures. `make signoff` rebuilds both levels and runs the sign-off
command on each, then the project's own checks (`make checks`: the four-state
reset simulation and the scan shift simulation). `make handoff` collects the
GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level under
`build/handoff/`.

Tools needed, all on the PATH: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Magic and Netgen, Python 3, and the sky130A PDK with
its SRAM macros under `$PDK_ROOT`.
