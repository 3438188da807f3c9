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
cg-r8-rc3   column_group     fe0d052  GDS           +0.868    0.000     +0.100    n/a         0      46,317       column_group_r8_rc.rst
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
recorded in ``rc_correlation.rst``. The pictures are in ``pictures/``, drawn
by ``flow/lib/layout.py`` and cropped by ``scripts/crop_picture.py``.
``signoff.csv`` holds the figures of the last whole sign-off run of each level,
written by ``signoff run --record``.
