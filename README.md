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
A group mask register that switches off noisy groups at the merge input was
made as an ECO on the routed release 1.1 top and is not released.

The design has two levels. The partition `column_group` holds one group and is
hardened once and placed eight times. The top `pixel_periphery` holds the
partitions, the merge, queues, arbiter, formatter, output buffer, link, AXI
slave and register bridge. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, the review table is
`doc/design_review.rst` and the integration notes are `doc/integration.rst`.

![Build r15, run pp-r16: standard cells of the top coloured by unit (merge blue, hit queues orange, arbiter red, formatter and output buffer green, register port purple, time base yellow, clock, reset and scan trees grey), the eight partitions and the output buffer SRAM outlined](runs/pictures/pixel_periphery_units_r16.png)

## Status: release 1.1 signed off; the present flow has signed off its partition, and its top has no final database

Release 1.1 is commit 6c04c2e, which records build r13 (partition run
cg-r17, top run pp-r13; record `runs/pixel_periphery_r13.rst`). Its
figures come from `make -k -j2 signoff RECORD=1` in a clean clone of commit
04b9090 with an empty build folder: both levels gave SIGNOFF PASS and every
project check of that commit passed. Fed where the chip meets its straps,
release 1.1's north band reads 1.529% of static drop against the top's
share of 1.5%, so release 1.1 misses the static drop target. Release 1.0 is
commit efee0af (build r11); its flat timing at ff is 5 ps short at one
partition input.

The present flow differs from release 1.1's in these points:

- Static drop. Each level's analysis is fed only where the chip (or, for
  the partition, its neighbour) meets its straps (`signoff/*_power.toml`,
  generated from the floorplans by `make power-sources`). The partition's
  met5 straps are 9 um (66.48 um per net) and the top's south straps 12 um.
  Sign-off's analysis at the top does not see the row current through the
  partitions' straps, so `make band-drop` computes the north band, and
  `make ir-share` holds the partition's drop plus the larger of the top's
  and the band's to the block's 1.5%.
- The core reset's clear of the register bridge into `clk_reg` is timed
  with clear arcs (`make core-reset-clear`), and the final stage stops on
  any flow-mode setup or hold miss on the extracted wires, the `scan_en`
  multicycle path included (`flow/lib/routed_check.tcl`).
- A closing stage (`flow/lib/closing.tcl`, rules in
  `flow/pixel_periphery/closing.tcl`) mends the slew, capacitance and hold
  misses that the repair rounds leave on the routed database. A signal net
  whose driver is at the largest size that the kit allows is split: a copy
  of a buffer driver, or else a new buffer, takes the farther half of its
  loads. A block's output pin gets a buffer at the pin that takes all its
  loads, once per net. A miss named by a top-level port is read to the
  port's net. `make closing-split` tests these rules.
- Every session that times extracted or estimated wires reads the
  constraints after them (`read_extraction`), so that the ports count from
  the register clock pin that sign-off counts from. The partition estimates
  met1 at 1.4 times the set-up's, and global route's margin is 0.70 ns.

Build r16 is the present flow without the closing rules of commits 90e8f2d
to 19ff1e5 (record `runs/pixel_periphery_r16.rst`; release run `make -k -j2
signoff RECORD=1` in a clean clone of commit e3aa731 with an empty build
folder, started again at commit 15729c3, whose stage inputs are the same
through the repair stage). Its partition, run cg-r20, gives **SIGNOFF
PASS** (27 checks): setup +0.751 ns at ss, hold +0.076 ns, cell area 48,273
um2, 13.443 mW, static drop 0.18%, and passes its stage margins (0.42 ns
needed at global route against 0.70) and RC correlation (ss worst +3.58%,
ff +4.09%; with the set-up's RC alone ss -4.75%, ff -4.33%). Its top, run
pp-r17, ended its repair stage with setup +0.018 ns and hold +0.023 ns in
flow mode and 34 slew and capacitance misses; in that flow the closing
stage stops on a signal net driven by a buf_12, for which it has no rule
(`make -j2 signoff` of commit 15729c3 from a clean checkout: net70398,
driver place70400). The rules that mend such a net are newer (run record
r16, section 4). A fourth start on the kept build folder repeated the
repair stage's rounds count for count; on its repaired databases the rules
of commit 19ff1e5 read every miss to a rule in a dry round (run cl-d2) and
mended net70398 by a copy of its buf_12 in the first of two closing rounds
that a probe in a separate folder ended (run cl-p1, 31 and 18 misses before
rounds 1 and 2), and the release run's closing stage had not ended (run
record r16, section 5). So the present flow has no final database of the
top: the top has no sign-off, RC
correlation, stage margin, flat timing, band drop or drop share figures of
its own, and `runs/signoff.csv` holds build r13's figures, against which
the record check of any other build fails (row record in
`signoff/pending`).

Build r15 (partition cg-r19, top pp-r16, at commit 6fe1b8f in a build
folder carried over from earlier runs; record
`runs/pixel_periphery_r15.rst`) is the last layout with a final top. Its
partition gives SIGNOFF PASS (+0.753/+0.071 ns); its top passes every
sign-off check but record (setup +0.850 ns at ss, hold +0.041 ns at ff,
917,186 um2, 152.15 mW, static drop 0.350%), and reads 0.724% in the north
band and 0.909% summed.

The group mask ECO (release 1.2, section "Group mask ECO" below) was made
and signed off on release 1.1's layout (trial eco-r5, all checks but
record). Its frozen table and goals hold only for that layout, so it is
outside the sign-off run and CI. Its scripts and patches stay in `eco/`,
`flow/pixel_periphery_eco/` and `flow/eco*.mk` and run at commit d9789f5.

The figures below come from runs cg-r17 and pp-r13 of build r13 (release
1.1) at commit 04b9090 unless a row names another run; rows that changed
give build r15's figures (cg-r19, pp-r16, commit 6fe1b8f, or 670069f where
named) and build r16's (cg-r20, commit e3aa731) after them. The run table
is `runs/README.rst`, and `runs/signoff.csv` holds build r13's sign-off
figures, written by `signoff run --record`.

The targets of the specification against the measured results are given below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80 MHz (12.5 ns) | partition: setup +0.879 ns at ss, hold +0.083 ns; top: setup +0.781 ns at ss, hold +0.041 ns at ff; flat across both levels: setup +0.781 ns at ss, hold +0.246 ns at ss and +0.041 ns at ff. Build r15: partition +0.753/+0.071 ns, top +0.850/+0.041 ns, flat setup +0.775 ns at ss, hold +0.150 ns at ss and +0.041 ns at ff | cg-r17, pp-r13; cg-r19, pp-r16 |
| Register clock | 40 MHz, synchronous | timed with clk_core, no false path between them | pp-r13 |
| Corners | ss 1.60 V 100 C, hold also at ff | all three corners, both modes, at both levels (sign-off's corners check) | cg-r17, pp-r13 |
| Uncertainty | setup 3%, hold 50 ps | in the SDC of both levels; sign-off's sdc check passes | cg-r17, pp-r13 |
| Port budgets | columns 4.4 ns in, AXI 12.5 ns, hit link 5.0 ns out | sign-off's constrained and slack checks pass at both levels | cg-r17, pp-r13 |
| Throughput | one record per group per cycle, one word per cycle out | record_rate_pct 100.0, word_rate_pct 100.0 | bench check, pp-r13 |
| Latency to the merge | at most 8 cycles, equal in every group | 7 cycles; 28 cycles record to link in all eight groups | bench, test=latency |
| Merge | joins charge-shared hits within two bins | met in part: pairs closing in the same or adjacent windows are joined in every slot order, and pairs closing two or more windows apart are not joined; joined_pct 33.5 (31.5 at span 4) | bench check, pp-r13 |
| Cells | about 37,000 (estimate) | about 65,100 synthesized (top 44,501, partition 2,571 x 8) | synth-r2 |
| Time-walk depth | 32 planned, 16 to 64 | 16 | synth-r1 |
| Starting utilization | 46% over the notched core | 46.00% at synthesis on a 4,070.08 x 1,517.76 um die with a 1,017.52 x 758.88 um notch: 5,405,229 um2 notched, 6,177,405 um2 as sign-off measures die_area_um2 (bounding box); 54.95% after placement | utilization check, pp-r13 |
| Static IR drop | 3% per rail, 1.5% inside the block | release 1.1 missed: fed along its whole pins it read 0.049% and 0.063%, but its north band reads 1.529% fed from the edges. Build r15: partition 0.184% fed at its straps' ends, top 0.350% fed at the chip's edges, north band 0.724% (`make band-drop`); summed 0.909% against 1.5% (`make ir-share`) | cg-r17, pp-r13; cg-r19, pp-r16 |
| Power | reported | partition 13.47 mW, top 152.56 mW with the eight partitions, on the workload at tt | cg-r17, pp-r13 |
| Slew | 0.5 ns (SDC) | sign-off's electrical check passes at both levels; the top had 1,067 pins over at ss before its repair | cg-r17, pp-r13 |
| Clock slew and port skew | sign-off limits | sign-off's clocks check passes at both levels; top: no register clock pin over 150 ps at tt (worst 138.21 ps), port registers within 0.386 ns of the mean at ss (limit 0.5) | cg-r17, pp-r13 |
| RC correlation | within 5% on the 200 worst paths of the final database | partition: ss mean 1.04%, worst -3.14%; ff 1.02%, -2.39%; top, with its own factors (met3 0.88, met1 1.15): ss 2.45%, -4.78%; ff 0.82%, -3.93%. Missed at the top with the set-up's RC alone: 6.26% worst at ss (pp-r6c). Build r15 with the constraints read after the extraction (commit 670069f): top with its factors ss 2.00%, -3.41%, ff 0.53%, -2.84%; with the set-up's RC alone ss 2.77%, +4.55%, ff 1.45%, +3.08%; partition with the set-up's RC misses, ss 1.11%, -7.08%, ff 1.35%, -6.47% (`table_data[3]_reg/D`), and with met1 at 1.4 passes, ss 1.10%, -4.08%, ff 2.66%, +3.71%. Build r16: partition ss 1.14%, +3.58%; ff 2.48%, +4.09%; with the set-up's RC alone ss 0.98%, -4.75%; ff 1.18%, -4.33% | cg-r17, pp-r13; pp-r6c; cg-r19, pp-r16; cg-r20 |
| Stage setup margins | none overstates the routed slack | partition passes with the kit's margins (2.17, 1.68, 0.06, 0.16 ns needed against 2.45, 2.65, 1.30, 0.60); top passes only with its own list (7.96, 2.74, 0.79, 0.84 needed against 8.40, 2.85, 1.30, 0.90), over the kit's margins at synthesis, placement and global route. Build r15 with the constraints read after the wires (commit 670069f): top 8.31, 2.49, 0.69, 0.82 needed, passes; partition 2.21, 1.73, 0.50, 0.62 needed, misses the kit's 0.60 at global route, which is 0.70 from commit 670069f. Build r16: partition 2.22, 1.73, 0.43, 0.42 needed against 2.45, 2.65, 1.30, 0.70, passes | cg-r17, pp-r13; cg-r19, pp-r16; cg-r20 |
| DRC, LVS | clean | clean at both levels (sign-off drc and lvs checks); build r15: clean at both levels | cg-r17, pp-r13; cg-r19, pp-r16 |

## Group mask ECO (not released)

`GROUP_MASK` (0x010) discards the hits of the groups whose bits are set as
they enter the merge; a register reset clears it and a core reset keeps it,
and `CONFIG` gains a revision field (0x00010810). The specification is in
`doc/plan.rst` (sections 8, 13 to 15) and `doc/interface.rst` (section 4),
and its review in `doc/design_review.rst`, section 6. The released `rtl/` and
`tb/` stay as they are: `eco/group_mask_rtl.patch` and
`eco/group_mask_tb.patch` are applied to a copy (`make eco-sources`), and
`eco/design.json` describes the patched design with twelve bench runs
(`registers_mask`, `mask_traffic`, `mask_pairs` and `mask_resets` new;
`mask_resets` includes sixteen register resets that meet a `GROUP_MASK`
write, commit 4e2395b). On the patched RTL the bench passes in 20 s, with
99.7% of lines and 99.0% of branches covered and 29 of 30 mutants caught
(the survivor is release 1.1's `time_base` one).

The ECO runs on the release top's routed database. `make eco-cones`
compares the release and patched syntheses and finds 66 changed endpoints, 9
new registers and 298 gates to copy; `make eco-all` applies them in the
first repair round with the top's own rules, which repair each new net on
its placement estimate before the first route, then fills and writes the
GDS and views. Its sign-off configuration is
`signoff/pixel_periphery_eco.toml`, with a `[frozen]` table against the
release top and goals on the cells added, removed and moved, and `make
eco-checks` runs the project's checks on its final database.

Trial eco-r5 (record `runs/pixel_periphery_eco_r5.rst`) ran `make eco-all`
on build r14's top (run pp-r14, release 1.1's flow rebuilt from an empty
folder, SIGNOFF PASS) at commit 35531a0. Sign-off counts 584 cells added,
281 removed, 2 moved and 1,883 nets rerouted (antenna diodes are not
counted); its configuration gives setup +0.779 ns, hold +0.041 ns,
152.59 mW, and fails only record. The ECO's reset simulation, scan shift
(chain 33 at 562 flops), flat timing, RC correlation and stage margins
pass; its reset clear check is corrected and not run again. Its frozen
table and goals hold only for release 1.1's layout, so it is outside the
sign-off run and CI; its scripts and patches stay in `eco/`,
`flow/pixel_periphery_eco/` and `flow/eco*.mk` and run at commit d9789f5.
The picture `runs/pictures/pixel_periphery_eco_r5.png` shows the ECO's
cells red and the removed release cells blue. The earlier trials are in
`runs/pixel_periphery_eco_r1.rst` and `runs/pixel_periphery_eco_r4.rst`.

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
an empty build folder with every project check passing (release 1.1, build
r13: cg-r17 and pp-r13, SIGNOFF PASS; release 1.0, build r11, signed off
with flat timing 5 ps short); flat timing across both levels at ss and ff
(builds r12, r13 and r15); the RC correlation within 5% at ss and
ff at both levels on build r13, with the set-up's calibrated RC at the
partition and the top's own two factors on top of it at the top; the
partition's stage margins with the kit's list on build r13; the scan shift
simulation through all 35 chains of the top's final netlist (builds r13 and
r15); the static drop fed where the chip meets the straps, with the levels'
sum held to the block's share (build r15); the core reset clear and the
routed check with the scan_en paths (build r15); a closing stage, which
mended what the repair rounds left on build r15's top; the four-state
reset simulation on the RTL, the elaborated RTL and the netlist; the
hand-off set (`make handoff`) and its read-back, for release 1.0, build r12
and build r13; the stage-margin check that reads the route stage's own
global-route estimate. For the group mask: the specification and its review,
the reference model, the patched RTL and bench with their coverage and
mutants, the ECO flow and its sign-off configuration (on release 1.1's
layout, commit d9789f5).

Open (each failing check stands in `signoff/pending` with its figure):

- The top of the present flow has no final database. Build r16's top (run
  pp-r17) stopped in its closing stage on a buf_12-driven signal net that
  the rules of commit 15729c3 did not cover. The rules that split such a
  net, buffer a block's pin and read a port's miss have run on the
  partition's database (`make closing-split`, and a probe of the whole
  stage with two forced misses) and, as a dry round, on the top's routed
  database before its repair rounds (1,400 misses: 187 drivers sized, 58
  nets split, 5 buffers and 4 clock buffers copied, 330 nets to route
  again, no miss without a rule; run record r16, section 4). On the top's
  repaired databases they have run as a dry round (run cl-d2, no miss
  without a rule) and in two rounds of a closing probe in a separate folder
  (run cl-p1, 31 and 18 misses before rounds 1 and 2, later rounds not
  ended); the release run's closing stage mended net70398 the same way in
  its round 1 (34 misses) and has not ended. The repair stage
  stops at its limit of eight rounds, each of rounds 5 to 8 changing two
  nets and leaving about 30 misses, which costs about 90 minutes on this
  machine (run record r16, section 5). Until a release run of the present flow
  ends, the top has no sign-off, RC correlation, stage margin, flat timing,
  band drop or drop share figures of its own, and `runs/signoff.csv` holds
  build r13's figures (rows stage_margins, rc_correlation, rc_setup and
  record).
- At the end of pp-r17's repair stage the worst setup path in flow mode is
  +0.020 ns at ss: input `hit_ready` (5.0 ns budget) through a hold delay
  cell (`dlygate4sd3_1`, 1.450 ns) to `u_output_buffer.outstanding[2]_reg/D`;
  the next is +0.228 ns. Why hold repair put a delay cell on that input is
  not traced (run record r16, section 3).
- A signal net driven by a block (an SRAM or partition output) gets one
  buffer at the block's pin in the closing stage; where the rows beside the
  block are full, legalization can move that buffer far from the pin (in a
  probe of the rule beside the partition's SRAM), and a miss left after it
  stops the stage. A net driven by an input port has no closing rule.
- Static drop of the north band: sign-off's analysis at the top joins each
  partition to the grid at one node, so the row current through the
  partitions' straps is not seen (signoff 1.6d on pp-r16: the partitions'
  nodes stay within 0.63 mV of the supply). `make band-drop` stands in
  (`signoff/pending`, row ir_band, a `tool:` row).
- The group mask ECO is not released: trial eco-r5 on release 1.1's layout
  passes every sign-off check but record. Its reset clear check, the ff
  hold report through the ECO's cells, a bound on the rerouted nets and
  `make handoff` from its database have not been run, and it is outside
  the sign-off run and CI (commit d9789f5 runs it). A `make` of a level's
  target while that level's stages run in another `make` can start a stage
  again, since a running stage sets its stamp aside; an ECO target began
  the release top's synthesis in this way twice, and the cause is not
  found. The bench's register resets that meet a `GROUP_MASK` write (run
  `mask_resets`) leave four points that the specification does not fix
  untested: readies that fall before the synchronized reset, a response
  already under way at the asserting edge, a write pin that misses setup,
  and a write accepted two `clk_reg` edges before the pin falls.
- The partition views carry neither the 5% derates nor the clock pin's
  slew (`write_timing_model`); the top keeps 130 ps at the partition inputs
  for it, and a chip that times the block on its views has to allow for the
  same (`doc/integration.rst`, section 9).
- The top's stage margins pass only with the top's own list (8.40, 2.85,
  1.30, 0.90 ns), fitted on pp-r8 and met on pp-r9, pp-r11, pp-r12, pp-r13
  and pp-r16 (8.31, 2.49, 0.69, 0.82 needed). The kit's margins are
  exceeded at synthesis, placement and global route: synthesis cannot see
  the buffer trees of the die-crossing nets, and global route misses the
  detours in the merge's band.
- The partition routes clean only on its signed-off settings: two builds
  with the top's met3 factor in the set-up ended with 1,472 and 2,115
  router violations over the bank. Its standard cells fill 82.6% of its
  free rows.
- The top's detailed route and repair are slow: 6,883 s and 10,490 s (eight
  rounds) in pp-r17. Antennas take three rounds of detailed routing at the
  top. A diode pass before detailed routing, judged without the driver's
  diffusion credit, is prepared and not routed.
- The merge is placed as one dense band across the south part (the unit
  picture above), which makes detailed routing slow. A taller channel or an
  output buffer away from the notch corner is the lasting fix. A clock
  balance change that levels the merge's gated branches and the partitions'
  internal arrival to within 0.2 ns (trial ct-7) gained 0.036 ns at global
  route for a tree 1.1 ns longer and is not in the flow.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, mutants and coverage checks at both levels, takes `column_group` through
global placement, runs the early constraint checks on the placed partition and
on the synthesized top, and holds the placed partition to the floorplan and scan
targets, and tests the top's closing rule for a signal net whose driver cannot
grow on the placed partition. `.ci/run` installs what it needs and calls it.

`make column_group-all` and `make pixel_periphery-all` build each level to GDS,
views and pictures, through the stages synthesis, floorplan, placement, clock
tree, route, repair (on extracted wires) and final. `make signoff` rebuilds both levels and runs the sign-off
command on each, then the project's own checks (`make checks`: the four-state
reset simulation, the scan shift simulation through every chain, the stage
margins, utilization, flat timing, the feed points of both levels' drop
analysis, the routed check, the core reset clear and the top's closing rule
for a signal net whose driver cannot grow, each with a case that must fail),
and last the north band's drop, the two levels' summed drop and
each level's RC correlation with the set-up's RC alone (`make band-drop`,
`make ir-share`, `make rc-correlation-setup`).
A case that must fail passes when its check fails on the bad input with the
report line that names the fault: it prints `PASS  NAME: the check fails on
... as it must`, and the check's own report line after `expected:` below it,
so that no line of a passing case starts with `FAIL`.
`make L-rc-correlation` compares the global-route estimate of level L with
its extraction on the final database (`make checks` runs it at both levels,
with a case that must fail). `make handoff` builds the hand-off views of each
level under `build/handoff/` (GDS, LEF, Liberty per corner, netlists with and
without supplies, SPEF per corner, the SDC of both modes and a manifest of the
run that made them). `make pixel_periphery-unit-picture` draws the top's cells
coloured by unit. `make eco-all` builds the group mask ECO on the top's
final database and `make signoff-pixel_periphery_eco` signs it off, both
only on release 1.1's layout.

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
