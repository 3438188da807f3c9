=====================
Run table
=====================

Every run that decided something is listed below, failed ones too, with its
record. Slack is at the slow corner in the func mode, hold is the worst over all
corners, and area is the standard-cell area of the level (the partition's
macro aside). Timing before routing is a placement or global-route estimate.

==========  ===============  =======  ============  ========  ========  ========  ==========  =====  ===========  ==========================
Run         Level            Commit   Stage         WNS (ns)  TNS (ns)  Hold      Overflow    DRC    Area (um2)   Record
==========  ===============  =======  ============  ========  ========  ========  ==========  =====  ===========  ==========================
synth-r1    both             64a406c  synthesis     n/a       n/a       n/a       n/a         n/a    see record   synthesis_r1.rst
cg-r1       column_group     d77d172  GDS           +0.229    0.000     +0.001    17          97     42,774       column_group_r1.rst
cg-r2       column_group     2be4755  GDS           +0.348    0.000     +0.077    n/a         0      n/a          column_group_r2.rst
cg-r3       column_group     2be4755  GDS           +0.449    0.000     +0.063    n/a         0      42,618       column_group_r3.rst
pp-r1       pixel_periphery  0ed0277  global route  +0.630    0.000     not run   30,803      n/a    n/a          pixel_periphery_r2.rst
pp-r2       pixel_periphery  0ed0277  global route  +0.525    0.000     -0.451    273         n/a    n/a          pixel_periphery_r2.rst
pp-r3       pixel_periphery  2be4755  global route  +0.657    0.000     +0.075    3           n/a    n/a          pixel_periphery_r3.rst
cg-r4a      column_group     trial    GDS           +0.105    0.000     +0.099    n/a         n/a    n/a          column_group_r4.rst
cg-r4       column_group     da4e407  GDS           +0.890    0.000     +0.118    n/a         0      43,071       column_group_r4.rst
cg-r5       column_group     trial    GDS           +0.592    0.000     +0.124    n/a         28     n/a          column_group_r4.rst
pp-r4       pixel_periphery  da4e407  GDS           +0.755    0.000     +0.004    0           0      643,880      pixel_periphery_r4.rst
cg-r6       column_group     210d3fd  GDS           +0.944    0.000     +0.111    n/a         0      43,179       column_group_r6.rst
pp-r5       pixel_periphery  210d3fd  GDS           +0.519    0.000     +0.011    n/a         0      651,050      pixel_periphery_r5.rst
cg-r7       column_group     trial    route         -0.656    n/a       +0.079    n/a         41     n/a          column_group_r7.rst
synth-r2    pixel_periphery  3487caa  synthesis     n/a       n/a       n/a       n/a         n/a    449,895      synthesis_r2.rst
cg-r8       column_group     8307afa  GDS           +0.646    0.000     +0.050    n/a         0      44,644       column_group_r8.rst
ct-1..6     pixel_periphery  trial    clock tree    n/a       n/a       n/a       n/a         n/a    n/a          pixel_periphery_clock_trials.rst
pp-r6       pixel_periphery  177aa30  global route  -0.022    -0.033    -0.171    4,939       n/a    n/a          pixel_periphery_r6.rst
pt-1..6     pixel_periphery  trial    global route  +1.149    0.000     n/a       0           n/a    n/a          pixel_periphery_r6_placement.rst
pp-r6b      pixel_periphery  321782f  route         +0.427    0.000     +0.009    1           141    n/a          pixel_periphery_r6.rst
cg-r9-rc    column_group     cd548d8  GDS           +1.020    0.000     +0.115    n/a         22     47,466       column_group_r9_rc.rst
cg-r10      column_group     1d008ac  GDS           +0.698    0.000     +0.050    n/a         0      44,685       column_group_r10.rst
cg-r8-rc3   column_group     fe0d052  GDS           +0.868    0.000     +0.100    n/a         0      46,317       column_group_r8_rc.rst
cg-r11-rc   column_group     345670e  GDS           +0.879    0.000     +0.083    n/a         0      47,617       column_group_r11_rc.rst
pp-r6c      pixel_periphery  32c3325  detailed      -0.117    -0.134    -0.129    5           34     n/a          pixel_periphery_r6.rst
pp-r7       pixel_periphery  b2e2df9  clock tree    -1.305    -5.641    +0.020    n/a         n/a    n/a          pixel_periphery_r7.rst
pp-r6d      pixel_periphery  ef5889b  GDS           +0.218    0.000     +0.020    n/a         0      n/a          pixel_periphery_r6.rst
pp-r6e      pixel_periphery  82d79d2  GDS           +0.217    0.000     +0.024    n/a         0      897,357      pixel_periphery_r6.rst
pp-r7b      pixel_periphery  075c907  GDS           -0.558    n/a       +0.025    n/a         0      n/a          pixel_periphery_r7.rst
pp-r7c      pixel_periphery  d6b7478  repair        -0.563    n/a       +0.053    n/a         0      n/a          pixel_periphery_r8.rst
cg-r12      column_group     57c5a74  route         +0.458    0.000     +0.047    n/a         2,115  n/a          pixel_periphery_r8.rst
cg-r12b     column_group     ca5a5b3  route         n/a       n/a       n/a       n/a         1,472  n/a          pixel_periphery_r8.rst
cg-r13      column_group     3e540b0  GDS           +0.879    0.000     +0.083    n/a         0      47,617       pixel_periphery_r8.rst
ct-7        pixel_periphery  trial    global route  +1.216    0.000     +0.032    n/a         n/a    n/a          pixel_periphery_r8.rst
pp-r8       pixel_periphery  ac28b3b  GDS           +0.892    0.000     +0.045    n/a         0      914,230      pixel_periphery_r8.rst
rp-9        pixel_periphery  trial    repair        +0.911    n/a       +0.031    n/a         0      n/a          pixel_periphery_r9.rst
cg-r14      column_group     4d47c7a  GDS           +0.879    0.000     +0.083    n/a         0      47,617       pixel_periphery_r9.rst
pp-r9       pixel_periphery  544fe10  GDS           +0.793    0.000     +0.042    n/a         0      913,758      pixel_periphery_r9.rst
cg-r15      column_group     f3fd10d  GDS           +0.879    0.000     +0.083    n/a         0      47,617       pixel_periphery_r11.rst
pp-r11      pixel_periphery  f3fd10d  GDS           +0.767    0.000     +0.041    n/a         0      913,841      pixel_periphery_r11.rst
cg-r16      column_group     29782b9  GDS           +0.879    0.000     +0.083    n/a         0      47,617       pixel_periphery_r12.rst
pp-r12      pixel_periphery  29782b9  GDS           +0.781    0.000     +0.041    n/a         0      914,102      pixel_periphery_r12.rst
cg-r17      column_group     04b9090  GDS           +0.879    0.000     +0.083    n/a         0      47,617       pixel_periphery_r13.rst
pp-r13      pixel_periphery  04b9090  GDS           +0.781    0.000     +0.041    n/a         0      914,102      pixel_periphery_r13.rst
eco-r1      pixel_periphery  4f97aec  repair 2      n/a       n/a       +0.041    n/a         0      n/a          pixel_periphery_eco_r1.rst
eco-r2      pixel_periphery  e3f75bb  repair 2      -1.421    n/a       +0.041    n/a         0      n/a          pixel_periphery_eco_r1.rst
eco-r3      pixel_periphery  50ae655  repair e2     +0.011    n/a       +0.041    n/a         0      n/a          pixel_periphery_eco_r1.rst
cg-r18      column_group     2d58558  GDS           +0.879    0.000     +0.083    n/a         0      47,617       pixel_periphery_eco_r4.rst
eco-r4      pixel_periphery  266d6ab  dry run       n/a       n/a       n/a       n/a         n/a    n/a          pixel_periphery_eco_r4.rst
pp-r14      pixel_periphery  2d58558  GDS           +0.781    0.000     +0.041    n/a         0      914,102      pixel_periphery_eco_r5.rst
eco-r5      pixel_periphery  35531a0  GDS           +0.779    0.000     +0.041    n/a         0      917,750      pixel_periphery_eco_r5.rst
cg-r19      column_group     8c5440e  GDS           +0.753    0.000     +0.071    n/a         0      48,094       pixel_periphery_r15.rst
pp-r15      pixel_periphery  trial    placement     n/a       n/a       n/a       n/a         n/a    n/a          pixel_periphery_r15.rst
pp-r16      pixel_periphery  6fe1b8f  GDS           +0.850    0.000     +0.041    n/a         0      917,186      pixel_periphery_r15.rst
cg-r20      column_group     de0a26b  GDS           +0.751    0.000     +0.076    n/a         0      48,273       pixel_periphery_r16.rst
pp-r17      pixel_periphery  e3aa731  repair        +0.018    n/a       +0.023    n/a         0      n/a          pixel_periphery_r16.rst
cl-d1       pixel_periphery  trial    dry closing   n/a       n/a       n/a       n/a         n/a    n/a          pixel_periphery_r16.rst
cl-d2       pixel_periphery  trial    dry closing   n/a       n/a       n/a       n/a         n/a    n/a          pixel_periphery_r16.rst
cl-p1       pixel_periphery  trial    closing 1-2   n/a       n/a       n/a       n/a         n/a    n/a          pixel_periphery_r16.rst
==========  ===============  =======  ============  ========  ========  ========  ==========  =====  ===========  ==========================

Run pp-r3 stopped in detailed routing (50,733 markers after two iterations); its
figures are those of global routing. Run cg-r2 was made from the flow of commit
2be4755 before that commit's clock and bank pin-buffer changes were added. Runs
cg-r4a (a slew margin at global route) and cg-r5 (repair rounds sized against
0.45 ns) were trials that were withdrawn; their figures are the flow's own, and
the DRC column of cg-r5 gives its router markers. Runs cg-r4 and pp-r4 were made
with the flow of commit da4e407, and cg-r6 and pp-r5 with that of commit
210d3fd; their slack, hold and area are those of the sign-off runs (sign-off's
cell area). Run cg-r6 is the partition's first SIGNOFF PASS. Trial cg-r7, with the RC
calibration read by the set-up, was stopped in its first repair round; its
slack is the flow's on the route stage's extraction and its DRC column gives
the router markers. Its repair stage
was run several times on the same routed database while the stage was being
finished (a net that did not converge, two crashes in antenna repair, router
shorts against the bank and a diode rename that sent every diode net to the
router), and only the last, made with the committed stage, is recorded; the
top's repair was restarted with each of those changes. The RC correlation is
recorded in ``rc_correlation.rst``. Run cg-r8 was signed off again on the same
database at commit 904257c, once the span-8 RTL had landed, and that run is
recorded. The clock trials ct-1 to ct-6 rebuilt only the tree on copies of
pp-r5's placement. Run pp-r6's slack and hold are those of its clock tree
stage (flow's estimate), and its overflow that of a global route of the same
database without extra iterations, because the route stage's own global route
had not finished after 75 minutes. Run pp-r6b is pp-r6 continued from its
clock tree with met1 at 0.35: its slack and hold are the global-route
estimate, its overflow that of the global route, and its DRC column the
detailed router's violations at the end of its passes, before the antenna
rounds, which were still running when the table was written. The trial row
pt-1..6 gives the best placement trial (pt-6) at global route with met1 at
0.35. Run pp-r6b's DRC column now gives the router's violations at the end of
its route stage, after three antenna rounds, and its repair stage was stopped
(record, section 7). Run pp-r6c is pp-r6's tree routed again with the
calibrated set-up: its slack and hold are those of its detailed-routed
database before the antenna rounds, extracted with OpenRCX and timed with the
flow SDC, its overflow that of the global route and its DRC column the
router's violations after its passes; its route stage ended with 72
violations and no antenna net after three antenna rounds. Run pp-r7 is the clean build of both
levels by make; its partition equalled cg-r11-rc, and its top figures are
those of its tree stage (flow's estimate). Run cg-r9-rc, the clean rebuild with the
calibrated set-up, failed sign-off, and its DRC column gives the router's
shorts. Run cg-r10 is the partition of the flow with the first RC estimate,
built by make from a clean checkout. Trial cg-r8-rc3 tried the calibrated
set-up on the partition. Run cg-r11-rc is the partition of the calibrated
set-up, built by make from an empty build folder on six threads, and its
sign-off run with ``--record`` was recorded in ``signoff.csv`` until the release run. The pictures are in ``pictures/``, drawn
by ``flow/lib/layout.py`` and cropped by ``scripts/crop_picture.py``.
``signoff.csv`` holds the figures of the last whole sign-off run of each level,
written by ``signoff run --record``.

Run pp-r6d is pp-r6c's repair stage continued with the top's ECO rules, and
its figures are the flow's on its final extraction; its sign-off passed
slack, electrical and clocks and was stopped in DRC for pp-r6e. Run pp-r6e
adds the partition input hold rule to pp-r6d and is the top's first SIGNOFF
PASS with the span-8 RTL; its slack, hold and area are those of its
sign-off run, recorded in ``signoff.csv`` until the release run. Run pp-r7b is pp-r7
carried on from its global route with the scan enable's multicycle path; its
figures are the flow's on the extraction after its last repair round (the
router's count in the DRC column), and it was not signed off.

Run pp-r7c is pp-r7b's routed database repaired with the setup repair and
ECO rules of commit d6b7478, stopped after its first round; its figures are
the flow's before that round. Runs cg-r12 and cg-r12b are partition builds
with the top's met3 factor in the set-up, whose routes failed; cg-r12's
slack and hold are those of its global route, and the DRC column gives the
router's violations after the antenna rounds. Run cg-r13 is the partition
built by make from an empty folder at commit 3e540b0 on six threads, byte for
byte equal to cg-r11-rc, and signed off again in the release-candidate run
(SIGNOFF PASS). Trial ct-7 is a clock balance change on pp-r8's placement,
judged at global route. Run pp-r8 is the top of build r8, made by ``make signoff`` from synthesis
in the checkout of cg-r13; its figures are those of its sign-off run, which
failed on clock slew and slew (run record r8, section 6).

Trial rp-9 is the repair stage of commit 4d47c7a (register clock slew rule
in every round) run on pp-r8's routed database on four threads: three
rounds, no slew or clock miss left, and its figures are the flow's on the
extraction after its last round; it was not signed off. Run cg-r14 is the
partition of build r9, made by make from an empty build folder at commit
4d47c7a, byte for byte equal to cg-r13 and signed off (SIGNOFF PASS). Run
pp-r9 is the top of build r9, made from synthesis at commit 544fe10; its
figures are those of its sign-off run, which failed only on the slew of one
net driven by a partition output (run record r9, section 4).

Runs cg-r15 and pp-r11 are build r11, the release run of release 1.0:
``make -k -j2 signoff RECORD=1`` once in a clean clone of the release
candidate (commit f3fd10d) with an empty build folder, the partition on six
threads and the top on twelve. cg-r15 equals cg-r14 and signs off. pp-r11's
figures are those of its sign-off run, recorded with ``--record`` in
``signoff.csv``; its route stage equalled pp-r9's, and the top's ECO file
buffered pp-r9's partition-driven slew miss (run record r11). An earlier
build (r10) was lost with its machine before the top left detailed routing
and is not listed.

Runs cg-r16 and pp-r12 are build r12: ``make -k -j2 signoff RECORD=1`` in a
clean clone of commit 29782b9 on build r11's folder, so that the stamps
reran only the partition's repair (same database) and the top from its
repair on; one new stamp was written by hand (run record r12, section 1).
Both sign off, and every project check passes, flat timing at ff included
(hold +0.041 ns, against pp-r11's -0.005 ns).

Runs cg-r17 and pp-r13 are build r13, the release run of release 1.1:
``make -k -j2 signoff RECORD=1`` in a clean clone of commit 04b9090 (the
flow of 29782b9) with an empty build folder. The machine's session stopped
it once in the top's detailed routing, and the same command in the same
clone and folder resumed it there by the stamps (run record r13, section 1).
Both levels sign off and every project check passes; the final layouts,
netlists and views of both levels are byte for byte those of cg-r16 and
pp-r12. ``signoff.csv`` holds build r13's figures, written by ``--record``.

Runs eco-r1 to eco-r3 are trials of the group mask ECO on a copy of build
r13's top. Their slack and hold are the second repair round's reading of the
first round's extraction, and their DRC column gives the first round's
router markers. Neither reached the ECO's final stage (run record eco-r1).

Run cg-r18 is the partition of build r14, made from an empty build folder on
a new machine by ``make -j2 column_group-all pixel_periphery-all`` in a
checkout of commit 2d58558 (release 1.1's flow), and signed off in the same
session (SIGNOFF PASS) with cg-r17's figures. The top of build r14 (pp-r14)
was still in its repair stage when the session's work was landed. Run eco-r4
is a dry run of the ECO script of commits b5120c6 and 266d6ab on build r14's route-stage
database, with no repair round routed (run record eco-r4).

Run pp-r14 is the top of build r14, completed at commit 1a420d8 (its flow is
that of 2d58558); its base configuration signs off with pp-r13's figures.
Run eco-r5 is the first ECO trial to reach a final database: its
configuration passes every check but record, which only the release run
writes (run record eco-r5).

Build r15 (run record r15) changes release 1.1's supply grid: the
partition's met5 straps are 9 um wide (cg-r19, signed off) and the top's
south straps 12 um. Run pp-r15 placed the top with release 1.1's south
straps and was stopped after the drop estimate on its placement; its
commit is that of cg-r19's flow before the south straps changed. Run
pp-r16 is the top with both changes, from the floorplan at commit 8c5440e
and from the closing stage at commit 6fe1b8f, whose flow only adds that
stage after the repair. Its row gives sign-off's figures on its second
final database; the first, without the closing stage, failed sign-off's
electrical check on four clock buffer inputs (run record r15, section 5).

Build r16 (run record r16) is the release run that repairs build r15's RC
correlation and stage margin misses. It was started at commit de0a26b,
again from an empty folder at commit e3aa731, whose flow is the same, and
a third time at commit 15729c3, whose stage inputs are the same through
the repair stage. Its partition, run cg-r20, signs off with the same
figures in all three starts. Its top, run pp-r17, has no final database:
its row gives the repair stage's flow-mode figures of the second start, and
the closing rules of its commit have no rule for a signal net driven by a
buf_12 (run record r16, section 4). Run cl-d1 is the dry closing rounds on
the third start's detailed-routed top, before its repair rounds. A fourth
start on the kept folder repeated the repair rounds count for count (row
pp-r17 holds for it too). Run cl-d2 is a dry closing round on its first
repair round's database, and run cl-p1 a closing probe in a separate folder
on its fifth repair round's database, of which two rounds ended (run record
r16, section 5).
