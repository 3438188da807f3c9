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

![Placed top level, run pp-r2: eight partitions in the north band, the channel, the south part with the output buffer, and the notch](runs/pictures/pixel_periphery_placed_r2.png)

## Status

Not signed off. The partition has been taken to GDS and judged by a whole
sign-off run; the top has been placed and global-routed with interim partition
views. Figures below come from the runs named, at the commits in the run table
(`runs/README.rst`).

The targets of the specification against the measured results are given below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80 MHz (12.5 ns) | partition routed, extracted: setup +0.229 ns at ss, hold +0.001 ns at ff; top after CTS: +0.525 ns at ss | cg-r1, pp-r2 |
| Register clock | 40 MHz, synchronous | timed with clk_core, no false path | pp-r2 |
| Slow corner, hold corner | ss 1.60 V 100 C, hold also at ff | all three corners and both modes timed | cg-r1 |
| Setup and hold uncertainty | 3%, 50 ps | in the SDC of both levels | sign-off sdc check, cg-r1 |
| Port budgets | columns 4.4 ns in, AXI 12.5 ns, hit link 5.0 ns out | in the SDC; partition port skew 0.16 ns | cg-r1 |
| Throughput | one record per group per cycle in, one word per cycle out | record_rate_pct 100.0, word_rate_pct 100.0 | bench, test=workload |
| Latency to the merge | at most 8 cycles, equal in every group | 7 cycles by construction; 24 cycles record to link in all eight groups | bench, test=latency |
| Cells | about 37,000 (estimate) | about 50,300 synthesized (top 30,771, partition 2,441 x 8) | synth-r1 |
| Time-walk depth | 32 planned, 16 to 64 | 16 | synth-r1 |
| Starting utilization | 46% over the notched core | 59.0% placed (estimate, interim views) | pp-r2 |
| Static IR drop | 3% per rail, 1.5% per level | partition 0.04% (fed at its met5 pins); top not run | cg-r1 |
| RC correlation | within 5% on the 200 worst paths | partition: worst 1.73% at ss, 4.13% at ff (arrival times) | cg-r1 |
| Stage setup margins | none overstates the routed slack | placeholders, not derived yet | |
| DRC, LVS | clean | partition: LVS passes, DRC 97 markers (met4 at the bank pins) | cg-r1 |

## Closed and open

Closed: the specification and review table; the RTL of both levels at full
size; the reference model and the testbench (nine runs, all passing); coverage
(99.3% of lines, 98.4% of branches) and mutants (column_group 28 of 30 and 20 of
20, pixel_periphery 29 of 30 and 20 of 20); constraints by mode for both levels;
the flow through GDS for the partition, with timing met at every corner and mode.

Open, each listed in `signoff/pending` or below:

- The partition's routing at the bank's met4 pins (49 router markers, 97 DRC
  markers), 20 antenna nets, the SDC's 0.5 ns slew limit on 146 pins, one SRAM
  output over its capacitance limit, and clock-pin slew of 305 ps at the typical
  corner against 150 ps (run cg-r1).
- The top's detailed routing, GDS, views and sign-off run.
- Utilization: the block's cells exceed the estimate, so the outline that gives
  46% is larger than the planned one (to be reported at RTL freeze).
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
