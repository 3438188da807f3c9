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

![Top level after the clock tree, run pp-r6: cells coloured by unit (merge blue, queues orange, arbiter red, formatter and output buffer green, register port purple), the eight partitions and the output buffer outlined](runs/pictures/pixel_periphery_units_r6.png)

## Status

The partition `column_group` is signed off: run cg-r11-rc, built by make from
an empty build folder with the set-up calibrated to OpenRCX (commit 345670e,
taken into the main line as 7112f89), gives SIGNOFF PASS with all 28 checks
passing, recorded in `runs/signoff.csv`, and passes the RC correlation,
stage-margins and scan shift checks. A second build by make from a clean
clone of commit 31e1cdd on the same thread count (run pp-r7) reproduced its
sign-off figures exactly.

The top `pixel_periphery` is not signed off. Its RTL changed after the last
top sign-off run: the merge now joins pairs whose pulses close in adjacent
windows (a span of 8 cycles), which needed 18 core scan chains and a taller
outline, and the RTL is frozen again at that point (block specification,
section 20). No span-8 top has a final database yet. Run pp-r6, routed with
the first RC estimate, ended its route stage with 141 router violations after
three antenna rounds and 4,076 pins over the slew limit, which its repair
could not route. Run pp-r6c routed the same clock tree again with the
calibrated set-up and slew repaired before global routing: its detailed
routing ended with 34 violations, and on OpenRCX extraction before antenna
rounds and repair it has setup -0.117 ns and hold -0.129 ns, both on the
merge's candidate selection in one stage, and 1,133 pins over the slew limit.
Its route stage then ended after three antenna rounds with 72 router
violations (48 of them met4 shorts) and no antenna net, and its repair stage
had started at this landing. Run pp-r7, the clean build
by make, has placed the top with the calibrated RC and built its tree (hold
+0.020 ns, setup -1.305 ns on the scan enable into the partitions in the
estimate), and was in its route stage. The last signed-off figures of the
top are those of run pp-r5, on the span-4 RTL, which left two checks open.
The figures below come from runs cg-r11-rc (commit 345670e), pp-r6c (commit
32c3325), pp-r7 (commit b2e2df9), pp-r6 (commits 94871df and 177aa30) and
pp-r5 (commit 210d3fd); the run table is `runs/README.rst`.

The targets of the specification against the measured results are given below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80 MHz (12.5 ns) | partition routed and extracted: setup +0.879 ns at ss, hold +0.083 ns; top (span-4 RTL): setup +0.519 ns at ss, hold +0.011 ns, flat across both levels the same; top (span-8 RTL, calibrated set-up) detailed-routed and extracted before antenna rounds and repair: setup -0.117 ns at ss, hold -0.129 ns at tt, both on the merge's candidate selection | cg-r11-rc, pp-r5, pp-r6c |
| Register clock | 40 MHz, synchronous | timed with clk_core, no false path between them | pp-r5 |
| Corners | ss 1.60 V 100 C, hold also at ff | all three corners, both modes, at both levels | cg-r11-rc, pp-r5 |
| Uncertainty | setup 3%, hold 50 ps | in the SDC of both levels; sign-off's sdc check passes | cg-r11-rc, pp-r5 |
| Port budgets | columns 4.4 ns in, AXI 12.5 ns, hit link 5.0 ns out | sign-off's constrained and slack checks pass at both levels | cg-r11-rc, pp-r5 |
| Throughput | one record per group per cycle, one word per cycle out | record_rate_pct 100.0, word_rate_pct 100.0 | bench, test=workload |
| Latency to the merge | at most 8 cycles, equal in every group | 7 cycles; 28 cycles record to link in all eight groups | bench, test=latency |
| Merge | joins charge-shared hits within two bins | pairs closing in the same or adjacent windows, in every slot order; joined_pct 33.5 (31.5 at span 4) | bench, test=merge, test=workload |
| Cells | about 37,000 (estimate) | about 65,100 synthesized (top 44,501, partition 2,571 x 8) | synth-r2 |
| Time-walk depth | 32 planned, 16 to 64 | 16 | synth-r1 |
| Starting utilization | 46% over the notched core | 46.00% at synthesis on a 4,070.08 x 1,517.76 um die with a 1,017.52 x 758.88 um notch: 5,405,229 um2 notched, 6,177,365 um2 as sign-off measures die_area_um2 (bounding box); 53.01% after placement | utilization check, pp-r6 |
| Static IR drop | 3% per rail, 1.5% inside the block | partition 0.068%, top 0.063% (span-4 RTL), each fed at its met5 pins | cg-r6, pp-r5 |
| Power | reported | partition 13.47 mW, top 141.9 mW with the eight partitions (span-4 RTL), on the workload | cg-r11-rc, pp-r5 |
| Slew | 0.5 ns (SDC) | partition passes; top (span-4 RTL) 60 pins over at ss (up to 0.646 ns), none at tt; top (span-8 RTL) before repair 1,133 pins over at ss | cg-r11-rc, pp-r5, pp-r6c |
| Clock slew and port skew | sign-off limits | partition passes; top (span-4 RTL) port skew passes, 31 register clock pins over 150 ps at tt (up to 167.5 ps); the reworked tree leaves none over 150 ps on pp-r5's placement in the calibrated estimate | cg-r11-rc, pp-r5, trial ct-6 |
| RC correlation | within 5% on the 200 worst paths of the final database | partition with the calibrated set-up: mean 1.04% at ss and 1.02% at ff, worst -3.14% and -2.39%; top (span-8 RTL) before repair: mean 4.98% at ss and 4.15% at ff, worst -7.24% (scan enable) and 23.82% (SRAM read data), fails | cg-r11-rc, pp-r6c |
| Stage setup margins | none overstates the routed slack | partition: all four pass (synthesis needs 2.18 ns against 2.45, placement 1.68 against 2.65, the tree 0.06 against 1.30, global route 0.16 against 0.60); top not measured with the span-8 RTL | cg-r11-rc |
| DRC, LVS | clean | clean at the partition; at the top for the span-4 RTL | cg-r11-rc, pp-r5 |

## Closed and open

Closed: the specification and review table, with the review of the merge at
a span of 8; the RTL of both levels at full size, frozen again at the span of
8; the reference model and the testbench (nine runs, all passing, with the
new merge cases); coverage (99.7% of lines and 99.0% of branches at the top,
checked in CI) and mutants (29 of 30 at the top, 28 of 30 at the partition);
constraints by mode for both levels; the outline at 46.00% utilization;
sign-off of the partition (cg-r11-rc, SIGNOFF PASS), its RC correlation and its stage margins, with the pre-route RC calibrated to OpenRCX in the set-up; the four-state reset
simulation on the RTL itself (Icarus elaborates the merge), on Yosys's
elaborated RTL and on the synthesized netlist; the scan shift simulation
through all 35 chains on the placed top (pp-r6) and the partition; the top's
placement and clock tree with the span-8 RTL.

Open (each failing check stands in `signoff/pending` with its figure):

- Top sign-off with the span-8 RTL: no run has a final database. pp-r6c
  (calibrated set-up from pp-r6's tree) has finished its route stage (72
  router violations, no antenna net) and was in its repair stage, and pp-r7
  (clean make) in its route stage at this landing. The merge is placed as
  one dense band across the south part, which makes detailed routing slow
  (an hour for its passes, and again for each antenna round, because some
  240 nets still break an antenna ratio after routing). A taller channel or
  an output buffer away from the notch corner is the lasting fix.
- The merge's candidate selection in stage 2 of group 4, lane 1 holds both
  the worst setup (-0.117 ns at ss) and the worst hold path (-0.129 ns at tt)
  of pp-r6c's routed database. The tree of pp-r6, balanced on the first
  estimate, clocks that stage up to 1.5 ns after the boundary registers that
  feed it. The first repair round's hold repair reached +0.020 ns on the
  route stage's extraction; whether setup holds after its routing was not yet
  known at this landing. If repair cannot close both, the selection is to be
  pipelined inside the merge with equal latency in every group.
- Top slew and clock slew: measured last in sign-off on the span-4 RTL
  (pp-r5), where 60 pins were over 0.5 ns at ss and 31 register clock pins
  over 150 ps at tt. pp-r6c has 1,133 pins over at ss before its repair, 756
  of them on antenna diodes.
- RC correlation at the top: on pp-r6c's routed database before repair it
  fails (mean 4.98% at ss, scan enable up to 7.24% short; 23.82% at ff on the
  SRAM read data), so the top needs factors of its own. Stage margins at the
  top were not measured.
- Flat timing across both levels was not run on the span-8 top, which has no
  final database.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, mutants and coverage checks at both levels, takes `column_group` through
global placement, runs the early constraint checks on the placed partition and
on the synthesized top, and holds the placed partition to the floorplan and scan
targets. `.ci/run` installs what it needs and calls it.

`make column_group-all` and `make pixel_periphery-all` build each level to GDS,
views and pictures, through the stages synthesis, floorplan, placement, clock
tree, route, repair (on extracted wires) and final. `make signoff` rebuilds both levels and runs the sign-off
command on each, then the project's own checks (`make checks`: the four-state
reset simulation, the scan shift simulation through every chain, the stage
margins, utilization and flat timing, each with a case that must fail).
`make L-rc-correlation` compares the global-route estimate of level L with
its extraction on the final database (`make checks` runs it at both levels,
with a case that must fail). `make handoff` builds the hand-off views of each
level under `build/handoff/` (GDS, LEF, Liberty per corner, netlists with and
without supplies, SPEF per corner, the SDC of both modes and a manifest of the
run that made them). `make pixel_periphery-unit-picture` draws the top's cells
coloured by unit.

Tools needed, all on the PATH: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Magic and Netgen, Python 3, and the sky130A PDK with
its SRAM macros under `$PDK_ROOT`.
