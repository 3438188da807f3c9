=====================================================================
Run record: column_group with the calibrated RC in the set-up (r8-rc)
=====================================================================

1. Run
======

The partition was rebuilt from synthesis on four threads with the flow of
commit fe0d052 (run cg-r8-rc3). The set-up writes the per-layer RC calibrated
to OpenRCX (``rc_correlation.rst``), so placement, the tree, global route and
their repairs all estimate wires with it. The stage margins were 2.45 ns at
synthesis, 2.15 at placement, 1.30 after the tree and 0.60 at global route.
The stage times were 43 s for placement, 15 s for the tree, 1,383 s for
routing and 1,289 s for repair. Six runs of the same work came before it, as
given in section 4.

2. Causes of the loss in trial cg-r7
====================================

2.1 A chain of rebuffer cells
-----------------------------

Trial cg-r7 lost 1.37 ns of routed slack against cg-r6 on two endpoints of
the pixel-state loop, ``u_state.start_c4[9]_reg/D`` and
``u_splitter.update_start[9]_reg/D``. Placement repair had 122 endpoints
under its 1.86 ns margin (10 in cg-r6), and in repairing them it strung 44
``buf_1`` cells (``rebuffer2705`` to ``rebuffer2757``), each driving the next
alone, between ``_2971_/Y`` and the mux ``_3285_``. The cells stood about a
micron apart along the wire, so repair counted little delay for them and
ended at +1.894 ns by its own figure. Legalization spread them, and the stage
report found 9.4 ns in the chain::

    rebuffer2754/X (sky130_fd_sc_hd__buf_1)      2.434
    ...
    rebuffer2705/X (sky130_fd_sc_hd__buf_1)     11.864
    u_state.start_c4[9]_reg/D                   12.170   -0.321 slack (VIOLATED)

The two endpoints behind the chain stayed the worst after the tree
(-0.200 ns), at global route (-0.529 ns) and once routed (-0.656 ns). At global
route the next endpoint had +0.879 ns, more than the worst of cg-r6
(+0.706 ns). Trials cg-r8a and cg-r8b reproduced the chain exactly (the same
122 endpoints and 76 inserted buffers), and the new step removed it.

2.2 Cells added at placement
----------------------------

Run cg-r7 had 299 more cells than cg-r6 after placement. They came from the
steps given in the following table.

==========================================  =======  =======  ======
Step                                        cg-r6    cg-r7    Added
==========================================  =======  =======  ======
timing-driven placement, first repair       585      782      197
timing-driven placement, second repair      20       29       9
``repair_design`` (slew, long wires)        51       77       26
``repair_timing`` to the 1.86 ns margin     10       77       67
==========================================  =======  =======  ======

The first three steps repair slew against the SDC's 0.5 ns limit (578 misses
against 437 in the first pass), which the higher RC raises. That is the
extraction's own picture: on the long nets of cg-r6's final database the
calibrated estimate gives 0.95 to 0.98 of the extracted load slew, the first
estimate 0.77 to 0.83. Only the last step chased the margin, and 44 of its 77
cells were the chain.

2.3 The placement estimate
--------------------------

The placement estimate draws signal wires with the mean RC of met2 and met3.
With the net-total calibration that is 0.202 fF/um at ss (0.205 with the
set-up's RC now), against 0.209 fF/um of
extracted capacitance per Steiner micron over the 3,626 signal nets of
cg-r6's final database, so it does not read high. On that database it times
the 200 worst paths 1.2% high on average and 3.0% at worst, where the first
estimate read 2.2% low and 9.6% at worst. Timed with the net-total RC,
cg-r6's own placement lost 0.37 ns on its worst endpoint (+1.417 against
+1.789 ns), and the placement margin that it needs moved from 1.70 to
1.69 ns. The estimate was therefore kept, and the 2.1 ns that cg-r7 read at
placement was the chain.

2.4 A net across the bank
-------------------------

The router markers of cg-r7 (41) and of trial cg-r8a (75) were all on one net,
shorts of ``net2371`` into ``u_bank.u_sram``. Repair had put two buffers of
the reset tree, ``wire2683`` and ``place2372``, on its Steiner trunk at
x = 153 um over the bank. Legalization moved them 135 um west into the
read-port channel, while the load of ``place2372``,
``u_state.valid_c5_reg/RESET_B``, lies east of the bank. The 427 um net was
the only one whose guides crossed the bank (none in cg-r6), on met1.

3. Fixes
========

- ``flow/setup/setup.py`` scales its first estimate by the factors of
  ``flow/setup/rc_calibration.list``, and the kit is rebuilt when any list of
  the set-up changes. The factors come from net totals, refined per corner
  on the worst paths of three partition databases (section 4 and
  ``rc_correlation.rst``).
- Placement repair (``flow/lib/place.tcl``) removes every rebuffer cell that
  drives another rebuffer cell alone, and repairs those paths again without
  buffering.
- Before legalization, placement moves each cell inside a macro's halo out
  to the edge whose distances to its drivers and loads, counted around the
  macro, have the least sum of squares, loads first. A net between opposite
  sides of the bank so gets its buffer halfway round. No cell goes into the
  read-port channel, whose density limit keeps room for the bank's pin
  buffers, and cells on a macro pin are left to the legalizer. At global
  route two nets have pins on opposite sides of the bank, as in cg-r6.
- The stage margins were measured again with the calibrated RC on runs
  cg-r6, cg-r8b, cg-r8-rc and this one. The placement and tree stages lose
  most on the reset recovery paths, where hold repair puts a delay gate of
  1.1 ns behind ``rst_core_n`` in the tree stage and may add a second one
  after it. Run cg-r8-rc, built with 1.86 and 1.00 ns, needed 2.06 and
  1.23 ns, so this run was built with 2.15 and 1.30 ns; it needed 2.58 ns at
  placement, and the list now holds 2.65 ns. Global route needed at most
  0.32 ns and keeps 0.60 ns, which as its repair target closed the partition
  better than 0.40 ns.

4. Runs before it
=================

The runs before this one are given in the following table. Slack is the
flow's at global route and sign-off's once routed, at ss.

=========  =======  ======================================  ===========  ==============================
Run        Commit   Set-up                                  Global rt.   End
=========  =======  ======================================  ===========  ==============================
cg-r8a     8e8cd3c  net-total factors, chain removal,       +1.217 ns    stopped in repair, 75 router
                    margins 0.60 and 0.40 ns                             markers (section 2.4)
cg-r8b     93d9e29  as cg-r8a, with the halo move           +0.965 ns    +1.150 ns routed, correlation
                                                                         6.99% at ff
cg-r8c     fbb1aaa  factors refined at both corners on      +0.316 ns    stopped in routing
                    cg-r6 and cg-r8b
cg-r8d     5b4addc  net-total factors at ss, refined at ff  +0.876 ns    +1.013 ns by the flow,
                                                                         correlation 5.86% at ss,
                                                                         two dout1 buffers 250 um away
cg-r8-rc   d623047  factors per corner from three           +0.740 ns    +0.863 ns routed, one slew
                    databases, margins 1.86, 1.00, 0.60                  miss, margins overstated
cg-r8-rc2  ac6ebc5  as cg-r8-rc, margins 2.15, 1.30, 0.60   +0.729 ns    seven slew and capacitance
                                                                         misses on read-data nets
=========  =======  ======================================  ===========  ==============================

Trial cg-r8b ran to the end. Its sign-off had +1.150 ns of setup slack and
+0.104 ns of hold, and failed only the record of area and wire length, which
are 7.7 and 7.4% over cg-r6's. Its RC correlation passed at ss (4.23%) but
missed at ff::

    FAIL 200 paths at ff_n40C_1v95: mean error 2.93%, worst 6.99% at cfg_rdata[14], limit 5.0%

The 20 paths from registers to output ports carried +0.083 ns of launch
latency in the estimate, about 8% of the tree. In trial cg-r8c the refined
factors changed the ss placement, whose reset and scan-enable nets were then
repaired into chains of ``load_slew`` buffers each feeding the next, and the
tree stage's hold repair put a 1.13 ns delay gate behind each of those ports.
In trial cg-r8d the reset buffers driving ``u_registers`` read 5.86% high at
ss, and the halo move had filled the read-port channel, so that the
legalizer took two upsized ``dout1`` buffers 250 um from their pins and left
two capacitance misses on the bank's outputs. Each trial changes the
placement, and with it the reset and scan-enable trees on which the worst
paths lie, so the slack at global route moved between +0.32 and +1.22 ns for
settings that the estimate alone cannot tell apart.

Run cg-r8-rc ran to the end with the set-up's RC. Its RC correlation passed
with 2.64% at ss and 2.52% at ff, and sign-off had +0.863 ns of setup slack
and +0.076 ns of hold. Sign-off failed on one pin over the slew limit::

    fail slew/func/ss_100C_1v60: 1 pins over; worst wire2646/A 0.5432 ns (at most 0.5)

The net ``read_data[23]`` runs from the buffer at the bank's ``dout1[23]``
pin in the read-port channel to ``wire2646``, a long-wire buffer that the
halo move had put on the bank's east edge, and five rounds of post-route
repair left it at 0.543 ns. Its stage margins overstated the routed slack at
placement and after the tree::

    FAIL  place      2.059     2.06    1.86   0.786  cfg_rdata[19]_reg/RESET_B (4.137 at place, 2.078 routed)
    FAIL  cts        1.233     1.24    1.00   0.086  cfg_rdata[22]_reg/RESET_B (3.219 at cts, 1.985 routed)

The routed reset path to ``cfg_rdata[22]_reg`` has two delay gates behind
``rst_core_n`` (``hold2739``, 1.10 ns, from the tree stage and ``hold2836``,
1.12 ns, added after it), and the tree stage saw only the first. The
margins were refitted to 2.15 and 1.30 ns and the partition rebuilt with
them.

Run cg-r8-rc2 had the same RC and the new margins. It ended with seven slew
and capacitance misses on two read-data nets, whose long-wire buffers
(``wire2645``, ``wire2647``) the halo move had also sent to the bank's east
edge. Post-route repair put a ``buf_1`` at the west end of each 420 um net
round the bank (2.66 ns of slew) and did not converge in five rounds, and the
delay of those nets made every stage margin fail. The halo move now counts
distances around the bank, which brought the nets with pins on opposite
sides of the bank from seven to two at global route.

5. Results
==========

The run compares with cg-r6, cg-r7 and cg-r8-rc as given in the following
table. Slack is at ss in the flow's own reports up to global route, then
sign-off's in the func mode.

==================================  ============  ============  ============  ============
Figure                              cg-r6         cg-r7         cg-r8-rc      cg-r8-rc3
==================================  ============  ============  ============  ============
instances after placement           5,482         5,781         5,740         5,756
utilization after placement         79.5%         80.7%         80.7%         80.7%
setup slack at placement            +1.789 ns     -0.321 ns     +1.417 ns     +1.252 ns
setup slack after the tree          +1.035 ns     -0.200 ns     +0.541 ns     +0.904 ns
setup slack at global route         +0.706 ns     -0.529 ns     +0.740 ns     +0.690 ns
router markers after routing        0             41            0             0
setup slack, routed, sign-off       +0.944 ns     n/a           +0.863 ns     +0.868 ns
hold slack, worst corner            +0.111 ns     n/a           +0.076 ns     +0.100 ns
standard-cell area                  43,179 um2    n/a           46,562 um2    46,317 um2
sign-off verdict                    PASS          n/a           FAIL          FAIL
==================================  ============  ============  ============  ============

Estimates before routing are not comparable across the columns, because
cg-r6 estimated with the first RC, which reads low. The worst routed
endpoint is the reset recovery of ``u_state.valid_c5_reg``, the one register
east of the bank on its reset buffer, behind the delay gate that the tree
stage's hold repair put after ``rst_core_n``. The cell area is 7.3% and the
wire length 8.0% over cg-r6's, from the slew repair that the higher RC
asks for at placement (section 2.2). Sign-off fails only its record check,
which compares those figures with ``signoff.csv`` of cg-r6::

    fail cell_area_um2: 46317, recorded as 43179 (within 864)
    fail wire_length_um: 2.0833e+05, recorded as 1.9292e+05 (within 3.86e+03)
    SIGNOFF FAIL column_group (not signed off): 27 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, goals, faults

The record is renewed by ``signoff run --record`` once this run is taken as
the partition's.

6. The project's own checks on this run
=======================================

- RC correlation on the final database (``make column_group-rc-correlation``,
  ``rc_correlation_cg_r8_rc.txt`` in ``excerpts/``): 3.94% at ss and 3.57% at
  ff (pass, means 0.84% and 1.22%), both at ``record_window[0]_reg/D``.
- Stage margins (``make stage-margins-column_group``,
  ``stage_margins_cg_r8_rc.txt``): the run was built with 2.15 ns at
  placement and needed 2.58 ns there, on ``cfg_rdata[19]_reg/RESET_B``. The
  margin is now 2.65 ns, and with it all four stages pass (2.17, 2.58, 0.41
  and 0.32 ns needed against 2.45, 2.65, 1.30 and 0.60 listed).
- The cases that must fail do: margins of 0.05 ns fail at global route, and
  the estimate with every layer 30% high reads 8.43% at ss.

7. Not run
==========

The top was not rebuilt on this partition or on the calibrated RC, and its
checks on pp-r5 are in ``rc_correlation.rst``. The repair stage and the tree
stage were not changed here, so their hold repair on the reset port, which
sets the placement margin, stands. The scan-shift, reset and flat-timing
checks were not run on this database. The tt corner was not checked.

