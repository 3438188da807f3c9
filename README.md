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

![Build r12, run pp-r12: standard cells of the top coloured by unit (merge blue, hit queues orange, arbiter red, formatter and output buffer green, register port purple, time base yellow, clock, reset and scan trees grey), the eight partitions and the output buffer SRAM outlined](runs/pictures/pixel_periphery_units_r12.png)

## Status: release 1.0 and build r12

Release 1.0 is commit efee0af, tagged `v1.0`. Its figures come from one
`make -k -j2 signoff RECORD=1` run in a clean clone of the release
candidate, commit f3fd10d, with an empty build folder (build r11: partition
run cg-r15, top run pp-r11; record `runs/pixel_periphery_r11.rst`). Both
levels signed off there, and every project check passed except flat timing
at ff, which missed hold by 5 ps at one partition input
(`u_group7/record_data[11]_reg/D`, from the column port `col7_data[11]`).

Build r12 (record `runs/pixel_periphery_r12.rst`) is the same command in a
clean clone of commit 29782b9 on build r11's folder: the stamps reran only
the partition's repair, which wrote the same database, and the top from its
post-route repair on. Commit 29782b9 runs the top's partition input hold
rule in every repair round with 130 ps of margin on the partition views,
which `write_timing_model` writes without the constraints' 5% derates and
without the clock pin's slew (97 ps at most on this partition), and reads
the constraints again once a round has read the extraction. One new stamp
was written by hand in that folder (section 1 of the record); a build of
this commit from an empty folder has not been run.

- `column_group`, run cg-r16: **SIGNOFF PASS** (27 checks passing; the
  lock, frozen, rebuilt, levels, goals, faults and record checks not
  applicable), with the figures of cg-r15, cg-r14, cg-r13 and cg-r11-rc.
- `pixel_periphery`, run pp-r12: **SIGNOFF PASS** (29 checks passing; the
  lock, frozen, rebuilt, faults and record checks not applicable): setup
  +0.781 ns at ss, hold +0.041 ns at ff, cell area 914,102 um2, 152.56 mW
  on the workload, static drop 0.063%, DRC and LVS clean, no register clock
  pin over 150 ps at tt (worst 138.21 ps).
- The project's own checks (`make checks`, same run) all pass, flat timing
  included: hold +0.041 ns at ff in both modes over all paths of both
  levels, and every broken case fails as it must. The top's stage margins
  pass only with the top's own list (see Open).

The figures below come from runs cg-r16 and pp-r12 of build r12 at commit
29782b9 unless a row names another run; the run table is `runs/README.rst`
and `runs/signoff.csv` holds build r12's sign-off figures, written by
`signoff run --record`.

The targets of the specification against the measured results are given below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80 MHz (12.5 ns) | partition: setup +0.879 ns at ss, hold +0.083 ns; top: setup +0.781 ns at ss, hold +0.041 ns at ff; flat across both levels: setup +0.781 ns at ss, hold +0.246 ns at ss and +0.041 ns at ff | cg-r16, pp-r12 |
| Register clock | 40 MHz, synchronous | timed with clk_core, no false path between them | pp-r12 |
| Corners | ss 1.60 V 100 C, hold also at ff | all three corners, both modes, at both levels (sign-off's corners check) | cg-r16, pp-r12 |
| Uncertainty | setup 3%, hold 50 ps | in the SDC of both levels; sign-off's sdc check passes | cg-r16, pp-r12 |
| Port budgets | columns 4.4 ns in, AXI 12.5 ns, hit link 5.0 ns out | sign-off's constrained and slack checks pass at both levels | cg-r16, pp-r12 |
| Throughput | one record per group per cycle, one word per cycle out | record_rate_pct 100.0, word_rate_pct 100.0 | bench check, pp-r12 |
| Latency to the merge | at most 8 cycles, equal in every group | 7 cycles; 28 cycles record to link in all eight groups | bench, test=latency |
| Merge | joins charge-shared hits within two bins | pairs closing in the same or adjacent windows, in every slot order; joined_pct 33.5 (31.5 at span 4) | bench check, pp-r12 |
| Cells | about 37,000 (estimate) | about 65,100 synthesized (top 44,501, partition 2,571 x 8) | synth-r2 |
| Time-walk depth | 32 planned, 16 to 64 | 16 | synth-r1 |
| Starting utilization | 46% over the notched core | 46.00% at synthesis on a 4,070.08 x 1,517.76 um die with a 1,017.52 x 758.88 um notch: 5,405,229 um2 notched, 6,177,405 um2 as sign-off measures die_area_um2 (bounding box); 54.95% after placement | utilization check, pp-r12 |
| Static IR drop | 3% per rail, 1.5% inside the block | partition 0.049%, top 0.063% (1.14 mV), each fed at its met5 pins | cg-r16, pp-r12 |
| Power | reported | partition 13.47 mW, top 152.56 mW with the eight partitions, on the workload at tt | cg-r16, pp-r12 |
| Slew | 0.5 ns (SDC) | sign-off's electrical check passes at both levels; the top had 1,067 pins over at ss before its repair | cg-r16, pp-r12 |
| Clock slew and port skew | sign-off limits | sign-off's clocks check passes at both levels; top: no register clock pin over 150 ps at tt (worst 138.21 ps), port registers within 0.386 ns of the mean at ss (limit 0.5) | cg-r16, pp-r12 |
| RC correlation | within 5% on the 200 worst paths of the final database | partition: ss mean 1.04%, worst -3.14%; ff 1.02%, -2.39%; top: ss 2.45%, -4.78%; ff 0.82%, -3.93% | cg-r16, pp-r12 |
| Stage setup margins | none overstates the routed slack | partition passes with the kit's margins (2.17, 1.68, 0.06, 0.16 ns needed against 2.45, 2.65, 1.30, 0.60); top passes only with its own list (7.96, 2.74, 0.79, 0.68 needed against 8.40, 2.85, 1.30, 0.90), over the kit's margins at synthesis, placement and global route | cg-r16, pp-r12 |
| DRC, LVS | clean | clean at both levels (sign-off drc and lvs checks) | cg-r16, pp-r12 |

## Closed and open

Closed: the specification and review table, with the review of the merge at
a span of 8, and every review row covered again by the release run
(`doc/design_review.rst`, section 4); the RTL of both levels at full size,
frozen at the span of 8; the reference model and the testbench (nine runs,
all passing in the release run's bench check); coverage (99.7% of lines and
99.0% of branches at the top) and mutants (29 of 30 at the top, 28 of 30 at
the partition, each survivor argued in `runs/merge_span8.rst`); constraints
by mode for both levels, with the scan enable's one multicycle path in the
top's flow constraints and the bench assertion behind it; the outline at
46.00% utilization; sign-off of both levels from a clean `make signoff` in
an empty build folder (release 1.0: cg-r15 and pp-r11, SIGNOFF PASS), and
again in build r12 (cg-r16 and pp-r12, SIGNOFF PASS); flat timing across
both levels at ss and ff (build r12); the RC correlation within 5% at ss and
ff at both levels, with the calibrated RC in the set-up that every stage
uses; the partition's stage margins with the kit's list; the scan shift
simulation through all 35 chains of the top's final netlist; the four-state
reset simulation on the RTL, the elaborated RTL and the netlist; the
hand-off set (`make handoff`) and its read-back, for the release run and
again for build r12.

Open (each failing check stands in `signoff/pending` with its figure):

- Build r12 reused build r11's partition and the top's stages through
  routing by their stamps, with one stamp written by hand; the commit that
  it signs off (29782b9) has not been built from an empty folder, which
  takes about six and a half hours on this machine.
- The partition views carry neither the 5% derates nor the clock pin's
  slew (`write_timing_model`); the top keeps 130 ps at the partition inputs
  for it, and a chip that times the block on its views has to allow for the
  same (`doc/integration.rst`, section 9). The partition's own repair rounds
  still read the constraints before the extraction.
- The top's stage margins pass only with the top's own list (8.40, 2.85,
  1.30, 0.90 ns), fitted on pp-r8 and met on pp-r9, pp-r11 and pp-r12
  (pp-r12: 7.96, 2.74, 0.79, 0.68 needed). The kit's margins are exceeded at synthesis,
  placement and global route: synthesis cannot see the buffer trees of the
  die-crossing nets, and global route misses the detours in the merge's
  band.
- The partition routes clean only on its signed-off settings: two builds
  with the top's met3 factor in the set-up ended with 1,472 and 2,115
  router violations over the bank. Its standard cells fill 82.6% of its
  free rows.
- Antennas still take three rounds of detailed routing at the top, and the
  top's route and repair took 7,232 s and 6,283 s in the release run
  (repair 7,028 s in pp-r12). A
  diode pass before detailed routing, judged without the driver's diffusion
  credit, is prepared and not routed.
- A clock balance change (trial ct-7) levels the merge's gated branches and
  the partitions' internal arrival to within 0.2 ns at the tree, but gained
  only 0.036 ns at global route for a tree 1.1 ns longer, and was not taken.
- The merge is placed as one dense band across the south part (the unit
  picture above), which makes detailed routing slow. A taller channel or an
  output buffer away from the notch corner is the lasting fix.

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

`make signoff RECORD=1` writes each level's figures into `runs/signoff.csv`
for a release run; without it the record check compares a run with the
committed figures. Each level's stages run on a thread count fixed in the
`Makefile` (six for the partition, twelve for the top), because the
detailed router's result depends on it. On a machine of fifteen cores a
whole `make -j2 signoff` took about 3 h 45 min in build r8 and 6 h 35 min
in the release run (build r11), on a slower machine of the same size. `make
handoff-readback` times the hand-off set again in sta from its own files at
ss and ff.

Tools needed, all on the PATH: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Magic and Netgen, Python 3, and the sky130A PDK with
its SRAM macros under `$PDK_ROOT`.
