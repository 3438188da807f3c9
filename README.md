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

![Signed-off top level, run pp-r6e: standard cells coloured by unit (merge blue, queues orange, arbiter red, formatter and output buffer green, register port purple), the eight partitions and the output buffer SRAM outlined](runs/pictures/pixel_periphery_units_r6e.png)

## Status

The partition `column_group` is signed off. Run cg-r11-rc (commit 345670e)
gives SIGNOFF PASS with all 28 checks passing, and passes the RC
correlation, stage-margins and scan shift checks. Build r8 rebuilt it by
make from an empty build folder at commit 3e540b0 on six threads (run
cg-r13): every database and view came out byte for byte the same, and its
sign-off in `make signoff` passed again (27 checks, the record check left
out by `--record`).

The top `pixel_periphery` with the span-8 RTL is signed off on run pp-r6e:
SIGNOFF PASS with all 30 checks passing (setup +0.217 ns at ss, hold +0.024 ns, 152.2 mW on the workload, static drop 0.063%), recorded with `--record` in `runs/signoff.csv`. Its databases were made by the
stage scripts outside make (placement and tree with the first RC estimate,
route with the calibrated one, closed by the top's ECO rules), and its
hand-off set reads back to the sign-off slack at both levels.

Build r9 is the latest top built by make with the present flow (run pp-r9,
`make -k -j2 signoff RECORD=1` from an empty build folder; the partition
cg-r14 at commit 4d47c7a, byte for byte equal to cg-r13 and signed off again;
the top from synthesis at commit 544fe10 on twelve threads). It routes in
4,024 s and repairs in 3,118 s, with setup +0.793 ns at ss and hold
+0.042 ns, DRC and LVS clean, the clocks check passing (no register clock
pin over 150 ps at tt), the RC correlation passing at ss and ff, and scan
shift (44 items) passing. Its sign-off fails on one check: one net driven
by the output pin `cfg_rdata[16]` of partition `u_group5` over 1,357 um
reaches 0.6305 ns of slew at ss, since the repair sizes no driver inside a
hardened block and inserts no buffer on its nets. Flat timing at ff misses
hold by 5 ps on a partition input in both modes, which the partition's view
reads with more slack. It is therefore not signed off, and
`runs/signoff.csv` keeps pp-r6e's figures. Build r8 (pp-r8, commit
ac28b3b) had failed on 13 register clock pins over 150 ps at tt; the
register clock slew rule in every repair round (commit 4d47c7a) and the
top's met1 factor (commit 544fe10) closed both of its failures.

The figures below come from runs cg-r11-rc (commit 345670e), cg-r6 (commit
210d3fd), pp-r6e (ECO rules of commit 82d79d2, sign-off recorded in commit
6f8c988), pp-r6c (commit 32c3325), pp-r8 (commit ac28b3b) and pp-r9 (commit
544fe10); the run table
is `runs/README.rst`.

The targets of the specification against the measured results are given below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80 MHz (12.5 ns) | partition routed and extracted: setup +0.879 ns at ss, hold +0.083 ns; top (span-8 RTL) routed and extracted: setup +0.217 ns at ss, hold +0.024 ns; flat across both levels setup +0.217 ns at ss, hold +0.010 ns at ff | cg-r11-rc, pp-r6e |
| Register clock | 40 MHz, synchronous | timed with clk_core, no false path between them | pp-r6e |
| Corners | ss 1.60 V 100 C, hold also at ff | all three corners, both modes, at both levels | cg-r11-rc, pp-r6e |
| Uncertainty | setup 3%, hold 50 ps | in the SDC of both levels; sign-off's sdc check passes | cg-r11-rc, pp-r6e |
| Port budgets | columns 4.4 ns in, AXI 12.5 ns, hit link 5.0 ns out | sign-off's constrained and slack checks pass at both levels | cg-r11-rc, pp-r6e |
| Throughput | one record per group per cycle, one word per cycle out | record_rate_pct 100.0, word_rate_pct 100.0 | bench, test=workload |
| Latency to the merge | at most 8 cycles, equal in every group | 7 cycles; 28 cycles record to link in all eight groups | bench, test=latency |
| Merge | joins charge-shared hits within two bins | pairs closing in the same or adjacent windows, in every slot order; joined_pct 33.5 (31.5 at span 4) | bench, test=merge, test=workload |
| Cells | about 37,000 (estimate) | about 65,100 synthesized (top 44,501, partition 2,571 x 8) | synth-r2 |
| Time-walk depth | 32 planned, 16 to 64 | 16 | synth-r1 |
| Starting utilization | 46% over the notched core | 46.00% at synthesis on a 4,070.08 x 1,517.76 um die with a 1,017.52 x 758.88 um notch: 5,405,229 um2 notched, 6,177,365 um2 as sign-off measures die_area_um2 (bounding box); 53.01% after placement | utilization check, pp-r6 |
| Static IR drop | 3% per rail, 1.5% inside the block | partition 0.068%, top 0.063% (1.14 mV on vssd1), each fed at its met5 pins | cg-r6, pp-r6e |
| Power | reported | partition 13.47 mW, top 152.2 mW with the eight partitions, on the workload at tt | cg-r11-rc, pp-r6e |
| Slew | 0.5 ns (SDC) | passes at both levels; the top had 1,133 pins over at ss before its repair | cg-r11-rc, pp-r6e, pp-r6c |
| Clock slew and port skew | sign-off limits | pass at both levels; the top before its ECO rules had 23 register clock pins over 150 ps at tt and one port register 0.629 ns late | cg-r11-rc, pp-r6e, pp-r6c |
| RC correlation | within 5% on the 200 worst paths of the final database | partition with the calibrated set-up: mean 1.04% at ss and 1.02% at ff, worst -3.14% and -2.39%; top with its met3 and met1 factors: passes at ss (mean 2.44%, worst -4.74%) and ff (mean 0.84%, worst -3.87%); pp-r8 without the met1 factor failed at ss (worst -5.78%) | cg-r11-rc, pp-r9 |
| Stage setup margins | none overstates the routed slack | partition: all four pass (synthesis needs 2.18 ns against 2.45, placement 1.68 against 2.65, the tree 0.06 against 1.30, global route 0.16 against 0.60); top built by make: 7.97, 2.71, 0.83 and 0.86 ns needed on pp-r8, on which the top's own list (8.40, 2.85, 1.30, 0.90) was fitted, and 7.95, 2.75, 0.79 and 0.69 on pp-r9, within it; over the kit's margins at synthesis, placement and global route | cg-r11-rc, pp-r8, pp-r9 |
| DRC, LVS | clean | clean at both levels | cg-r11-rc, pp-r6e |

## Closed and open

Closed: the specification and review table, with the review of the merge at
a span of 8; the RTL of both levels at full size, frozen again at the span of
8; the reference model and the testbench (nine runs, all passing, with the
new merge cases); coverage (99.7% of lines and 99.0% of branches at the top,
checked in CI) and mutants (29 of 30 at the top, 28 of 30 at the partition);
constraints by mode for both levels, with the scan enable's one multicycle
path in the top's flow constraints and the bench assertion behind it; the
outline at 46.00% utilization; sign-off of the partition (cg-r11-rc, SIGNOFF
PASS), its RC correlation and its stage margins, with the pre-route RC
calibrated to OpenRCX in the set-up, reproduced by make from an empty
folder (cg-r13) and signed off again in build r8; sign-off of the top with the span-8 RTL
(pp-r6e, SIGNOFF PASS, recorded in `runs/signoff.csv`), its flat timing
across both levels and the scan shift simulation through all 35 chains on
its final netlist; the hand-off set built from the signed-off runs, whose
manifest matches the files that the top's sign-off read, and whose
read-back gives the sign-off slack at both levels; the four-state
reset simulation on the RTL itself, on Yosys's elaborated RTL and on the
synthesized netlist; the RC correlation of the top
within 5% at ss and ff on the final database of a make-built top (pp-r9,
with the top's met3 and met1 factors in its set-up).

Open (each failing check stands in `signoff/pending` with its figure):

- A clean `make signoff` of both levels that passes. Build r9 made both by
  make; the partition passes, and the top (pp-r9) fails sign-off only on
  the slew of one net driven by a partition output (0.6305 ns at ss,
  `cfg_rdata[176]` from `u_group5`), and its flat timing at ff misses hold
  by 5 ps on a partition input. The repair must buffer a long net driven by
  a partition beside the partition's pin, as the top's ECO rules do for the
  SRAM outputs, and the partition input hold rule must keep a margin that
  covers the difference between the view and flat timing. The top's ECO
  file now holds both rules (a `buf_8` beside the partition's pin for such a
  net; a delay cell on partition inputs under 80 ps of hold where setup
  leaves 1 ns); they have not yet been run. Release 1.0 waits for that run.
- The top's stage margins pass only with the top's own list (8.40, 2.85,
  1.30, 0.90 ns), fitted on pp-r8 and met again on pp-r9 (7.95, 2.75, 0.79,
  0.69 needed). The kit's margins are exceeded at synthesis, placement and
  global route: synthesis cannot see the buffer trees of the die-crossing
  nets, and global route misses the detours in the merge's band.
- The partition routes clean only on its signed-off settings: two builds
  with the top's met3 factor in the set-up ended with 1,472 and 2,115
  router violations over the bank. Its standard cells fill 82.6% of its
  free rows.
- Antennas still take three rounds of detailed routing at the top. A diode
  pass before detailed routing, judged without the driver's diffusion
  credit, is prepared and not routed.
- A clock balance change (trial ct-7) levels the merge's gated branches and
  the partitions' internal arrival to within 0.2 ns at the tree, but gained
  only 0.036 ns at global route for a tree 1.1 ns longer, and was not taken.
- The merge is placed as one dense band across the south part, which makes
  detailed routing slow. A taller channel or an output buffer away from the
  notch corner is the lasting fix.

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
whole `make -j2 signoff` took about 3 h 45 min in build r8. `make
handoff-readback` times the hand-off set again in sta from its own files at
ss and ff.

Tools needed, all on the PATH: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Magic and Netgen, Python 3, and the sky130A PDK with
its SRAM macros under `$PDK_ROOT`.
