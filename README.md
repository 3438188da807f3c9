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

![Routed top level, run pp-r4: eight partitions in the north band, the channel, the south part with the output buffer, and the notch at the southeast corner](runs/pictures/pixel_periphery_routed_r4.png)

## Status

Not signed off. Both levels now go to GDS and through whole sign-off runs in
both modes at all three corners. The partition's last run (cg-r4) passes 27
checks and leaves one open: three pins on one net over the slew limit. The
top's first routed run (pp-r4) passes 26, DRC and LVS included, with timing met
in every mode and corner; it misses on slew, clock slew, port skew and the
register port's unused bits, which are now listed (below). The RTL is
frozen (block specification, section 20). The figures below come from runs
cg-r4 and pp-r4, made with the flow of commit da4e407; the run table is
`runs/README.rst`.

The targets of the specification against the measured results are given below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80 MHz (12.5 ns) | partition routed and extracted: setup +0.890 ns at ss, hold +0.118 ns; top: setup +0.755 ns at ss, hold +0.004 ns at tt; flat across both levels: setup +0.755 ns, hold +0.020 ns | cg-r4, pp-r4 |
| Register clock | 40 MHz, synchronous | timed with clk_core, no false path between them | pp-r4 |
| Corners | ss 1.60 V 100 C, hold also at ff | all three corners, both modes, at both levels | cg-r4, pp-r4 |
| Uncertainty | setup 3%, hold 50 ps | in the SDC of both levels; sign-off's sdc check passes | cg-r4, pp-r4 |
| Port budgets | columns 4.4 ns in, AXI 12.5 ns, hit link 5.0 ns out | sign-off's constrained and slack checks pass at both levels | cg-r4, pp-r4 |
| Throughput | one record per group per cycle, one word per cycle out | record_rate_pct 100.0, word_rate_pct 100.0 | bench, test=workload |
| Latency to the merge | at most 8 cycles, equal in every group | 7 cycles; 24 cycles record to link in all eight groups | bench, test=latency |
| Cells | about 37,000 (estimate) | about 50,300 synthesized (top 30,771, partition 2,441 x 8) | synth-r1 |
| Time-walk depth | 32 planned, 16 to 64 | 16 | synth-r1 |
| Starting utilization | 46% over the notched core | 46.01% at synthesis on a 4,070.08 x 1,468.80 um die with a 1,017.52 x 734.40 um notch: 5,230,867 um2 notched, 5,978,134 um2 as sign-off measures die_area_um2 (bounding box) | utilization check |
| Static IR drop | 3% per rail, 1.5% per level | partition passes, top 0.06% on each rail, fed at its met5 pins | cg-r4, pp-r4 |
| Power | reported | partition 13.43 mW, top 141.3 mW with the eight partitions, on the workload | cg-r4, pp-r4 |
| Slew | 0.5 ns (SDC) | partition 3 pins over (0.536 ns); top 642 pins over at ss (up to 1.007 ns) | cg-r4, pp-r4 |
| Clock slew and port skew | sign-off limits | partition passes; top 36 clock pins over 150 ps at tt (282 ps), clk_core port skew 0.595 ns against 0.5 | cg-r4, pp-r4 |
| RC correlation | within 5% on the 200 worst paths | partition: worst 6.00% at ss, 5.59% at ff; top comparison not valid yet | cg-r4, pp-r4 |
| Stage setup margins | none overstates the routed slack | synthesis and placement pass; CTS needs 0.87 ns and global route 0.45 ns against 0.49 and 0.15 listed | cg-r4 |
| DRC, LVS | clean | clean at both levels, with no antenna net | cg-r4, pp-r4 |

## Closed and open

Closed: the specification and review table; the RTL of both levels at full
size, frozen; the reference model and the testbench (nine runs, all passing);
coverage (99.3% of lines, 98.4% of branches, checked in CI) and mutants
(column_group 28 of 30 and 20 of 20, pixel_periphery 29 of 30 and 20 of 20);
constraints by mode for both levels; the outline at 46% utilization; the flow
through GDS and views at both levels, with a post-route repair stage; timing
met at every corner and mode at both levels and flat across them; the
routing, DRC, LVS, antennas, grid, IR and power at both levels, and the
partition's clocks; the scan shift simulation through all 31 chains on the
final netlists; the four-state reset simulation on the synthesized netlist.

Open (each failing check stands in `signoff/pending` with its figure):

- Slew on extracted wires: the repair stage's three rounds leave 3 pins in the
  partition and 642 at the top, where `repair_design` stops on a held
  output-buffer net and the `scan_en` buffers and partition `cfg_rdata`
  outputs lead. Sizing against 0.45 ns (trial cg-r5) left 2 pins but 28
  router shorts and was withdrawn. The repair stage's antenna loop does not
  yet write congested guides again unmarked as the route stage does, which
  stopped that trial once (DRT-0352).
- Top clocks: 36 clock pins over 150 ps at tt, registers hung straight on
  trunk nets as the partition's clock script already handles; clk_core port
  registers 0.595 ns apart against 0.5.
- The top's structure check failed in run pp-r4 on the register port's unused
  bits. They are now listed with the interface description's reason, and a
  rerun of the structure, clocks, electrical and levels checks on the same
  database passes structure and leaves the other three open; no whole run has
  been made since.
- The partition's sign-off run is not PASS, so the top's levels check is open.
- RC correlation: the partition's worst path is 6.00% off against 5%, the
  estimate low on short port paths, and the layer RC is not fitted yet; the
  top's comparison pairs different paths and needs fixing.
- Stage margins: `flow/setup/margins.list` holds the losses of cg-r3, and
  cg-r4 lost more after the tree (0.87 ns) and at global route (0.45 ns).
- Joining of hits whose pulses close in different windows (second review,
  case 5): a merge span of 8 cycles would do it but needs 47,704 top cells
  against the size bar of 33,300.
- The four-state reset simulation reads the RTL through Yosys's elaborated
  Verilog, because Icarus 13 does not elaborate two of the merge's files.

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
its extraction. `make handoff` collects the
GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level under
`build/handoff/`.

Tools needed, all on the PATH: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Magic and Netgen, Python 3, and the sky130A PDK with
its SRAM macros under `$PDK_ROOT`.
