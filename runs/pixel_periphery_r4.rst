==============================================================
Run record: pixel_periphery on the 46% outline, first GDS (r4)
==============================================================

1. Run
======

The top was rebuilt from synthesis on eight threads with the outline of the
block specification, section 16.1 (4,070.08 x 1,468.80 um, notch 1,017.52 x
734.40 um, 46.01% at synthesis), a placement density of 0.35 in place of 0.50,
the stage margins of cg-r3, and the new repair stage. The partition came in as
the views and GDS of cg-r3, taken at the start into
``build/pixel_periphery/views_in/``. Run cg-r4 kept every pin and the LEF
abstract of cg-r3, so the top's GDS and its sign-off run take the partition of
cg-r4.

The stage times are given in the following table.

==================  ==========  ============================================
Stage               Time        Note
==================  ==========  ============================================
floorplan           14 s
placement           722 s       scan stitching, repair, legalization
clock tree          137 s       with setup and hold repair
route               2,577 s     global route, repair, antennas, detailed
                                route (12 passes) and three antenna rounds
repair              2,016 s     ECO hook and three rounds on extracted wires
final               177 s       fill, netlists, extraction
==================  ==========  ============================================

2. Causes and fixes
===================

2.1 Outline and channel
-----------------------

Run pp-r3 showed that every wire to groups 6 and 7 and to the hit pins
crosses the channel at the notch's northwest corner. In this placement 265
nets cross the line x = 3,052.56 um, most of them the merge's copies of the
two groups' lanes (``captured``, ``right_stamp``, ``right_pixel``), the 34
hit-link nets and the register bus. The taller outline gives the channel
116.96 um in place of 81.6 um. A first global route with met1 at 0.45, met2 at
0.25 and met3 and met4 at 0.15 still overflowed by 163 in 125 gcells, 98 of
them horizontal, nearly all within 200 um of that corner. Trial global routes of the clock-tree
database gave the following totals.

=====  ====================================  =========  ================
Trial  Adjustment met1 / met2 / met3 / met4  Overflow   Wire length (m)
=====  ====================================  =========  ================
a      0.25 / 0.25 / 0.00 / 0.15              0          4.81
b      0.30 / 0.20 / 0.05 / 0.10              0          4.86
c      0.20 / 0.20 / 0.10 / 0.10              0          4.82
d      0.35 / 0.25 / 0.00 / 0.15              0          4.84
e      0.45 / 0.25 / 0.00 / 0.15              0          4.90
f      0.40 / 0.30 / 0.00 / 0.00              0          4.87
=====  ====================================  =========  ================

Trial e keeps the most met1 room for pin access, and the route stage uses it.
Detailed routing then fell from 39,761 markers after its first pass to 24
after twelve, against 50,733 after two passes in pp-r3.

2.2 Straps over the partitions' column pins
-------------------------------------------

The route stage ended with 96 markers, all shorts to vccd1 on met4 at the
partitions' north edges, eight on each of 12 column nets::

    Short  net:net38691 net:vccd1  (3871.67, 1452.24) - (3871.76, 1453.65) met4

The partitions' column pins are on met4, and the core grid's met4 straps run
on through the strip above them. At a pitch of 44.24 um a strap covers part of
a pin here and there (``u_group7/col_data[8]`` at 3,871.67 um under the strap
at 3,870.96 um). The top's ECO hook in the repair stage removes the strap
pieces within 2 um of a column pin, with their vias (816 shapes), and routes
the 64 nets on those pins again.

2.3 Clock root slew
-------------------

On the route stage's extracted wires the clk_core pin drove about 2 mm of wire
to the tree's root buffer, which saw 1.58 ns of slew at ss. The ECO hook puts a
clkbuf_16 just inside the pin, at (6.84, 795.26) um.

2.4 Slew and hold on extracted wires
------------------------------------

Global routing estimated 130 pins over 0.5 ns at ss, the extracted wires
3,109, and hold was -0.408 ns at the bridge from ``clk_reg`` to ``clk_core``
(``request_data[2]_reg`` to ``cfg_wdata[2]_reg``, -0.162 ns at ff alone).
``repair_design`` stopped at once in every round on a net whose load is a
held output-buffer pin buffer (RSZ-3006), so the rounds rested on the sizing
and buffering of section 2.2 of run cg-r4 and on hold repair. The misses fell
as given in the following table.

=====  =======================  ===============  ===========
Round  Slew and capacitance     Hold (ns)        Nets routed
=====  =======================  ===============  ===========
0      3,109                    -0.408
1      1,216                    -0.120           1,467
2      105                      +0.024           347
3      114                      +0.019           43
=====  =======================  ===============  ===========

3. Results
==========

3.1 Timing
----------

The final database was timed by the flow in one session per mode and corner on
its extracted wires, with the partition's cg-r3 views (``timing_pixel_periphery_r4.txt``
in ``excerpts/``). The worst slacks are given in the following table (setup /
hold, ns). TNS is zero in every session.

========  ==============  ===============
Mode      Corner          Final
========  ==============  ===============
func      ss_100C_1v60    +0.755 / +0.154
func      tt_025C_1v80    +4.466 / +0.004
func      ff_n40C_1v95    +4.368 / +0.020
shift     ss_100C_1v60    +3.931 / +0.154
shift     tt_025C_1v80    +5.727 / +0.004
shift     ff_n40C_1v95    +6.386 / +0.020
========  ==============  ===============

Flat timing across both levels (both final netlists and their SPEF, in sta)
gives the same figures: func +0.755 / +0.154 ns at ss and +4.368 / +0.020 ns at
ff, shift +3.485 / +0.154 ns at ss and +6.386 / +0.020 ns at ff
(``flat_timing_r4.txt``). Sign-off's slack, corners and constrained checks
pass with the partition of cg-r4, at +0.755 ns setup and +0.004 ns hold (tt). Clock insertion reaches 5.6 to 6.4 ns at
ss, against about 2.4 ns inside a partition.

3.2 Sign-off
------------

The whole sign-off run of the top passed 26 checks, among them drc, lvs,
routing, antenna, grid, ir (0.06% on each rail), power (141.3 mW on the
workload), slack, corners, crossings, equivalence and gate-level simulation.
Its failures, in the tool's words (``signoff_pixel_periphery_r4.txt`` in
``excerpts/``)::

    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]
    fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], ...
    fail slew/func/ss_100C_1v60: 642 pins over; worst u_merge.g_group[3].g_lane[0].g_stage[4].held[15]_reg/SCE 1.007 ns
    fail port_skew/func/ss_100C_1v60/clk_core: 0.59501 ns (at most 0.5), u_output_buffer.outstanding[0]_reg/CLK at 5.125, mean 5.72
    fail slew/func/tt_025C_1v80: 282.01 ps (at most 150), u_merge.g_group[0].g_lane[1].occupied[1]_reg/CLK; 36 of 8069 pins over
    fail column_group: build/signoff/cg_r4/report.json says OPEN

The structure misses are the register port's unused bits, which the interface
description states (word-aligned addresses, 8-bit writable registers, a
byte-0 strobe, OKAY and SLVERR only). They are now listed under ``[[allow]]``
with that reason. A rerun of the structure, clocks, electrical and levels
checks on the same database, with the listed bits and the pending rows, gives
structure pass and the other three open
(``signoff_pixel_periphery_r4_recheck.txt``).
The clock slew misses are registers hung straight on trunk nets of the
clk_core tree (``clkbuf_4_7__f_clk_core_regs`` drives 11 sinks), which the
partition's clock script already gives leaf buffers of their own and the top's
does not yet. The slew misses on data pins are led by the scan-enable buffers
and by the ``cfg_rdata`` outputs of groups 1 and 2. The flow counts 114 pins
over against its own SDC and sign-off 642 against the func SDC; the cause of
that difference is not found yet. The levels check is open because the partition's run is.

Sign-off takes the die area as the bounding box, 5,978,134 um\ :sup:`2`; the
notched die is 5,230,867 um\ :sup:`2`. The DRC deck took 31 minutes.

3.3 Own checks
--------------

- Scan shift through all 31 chains, on the final netlists of both levels:
  pass, with every partition's reset held high while shifting (DR-8).
- Flat timing: pass in both modes at ss and ff.
- Utilization: 46.01% of the notched core at synthesis.
- RC correlation: the top's comparison is not valid. It times the worst path
  to each endpoint twice, and at the top the two sessions pick different
  paths (``u_axi_slave.write_address[0]_reg/D``: 13.589 ns extracted, 3.892 ns
  estimated), while six nets had no global route in the second session.

4. Not checked
==============

The top was timed with the partition's Liberty views, not its netlist, except
in the flat timing check. The top's repair and timing used the cg-r3 views,
and its sign-off run the cg-r4 views and GDS, which have the same pins. The
picture of the routed layout is ``pictures/pixel_periphery_routed_r4.png``.
