=====================================================
Consett-EOC pixel periphery: integration notes
=====================================================

1. Outline
==========

``pixel_periphery`` is a hard block of 4,070.08 x 1,468.80 um in sky130hd, with
the matrix to its north and the serializer and bias block in a notch at its
southeast corner. The notch is 1,017.52 um wide and 734.40 um high (x from 3,052.56 um,
y from 0, with the origin at the block's southwest corner). The block has no rows,
wires or grid in the notch, and the chip may use it entirely. The block routes
signals on met1 to met4 and uses met4 and met5 for its grid. Inside it, eight
copies of the ``column_group`` partition are placed along the north edge.

2. Pins
=======

The pin edges and orders are given in the following table. Pins on the north edge
and on the notch's top edge are on met2, and pins on the west edge on met3.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Edge
     - Order
   * - north, west to east
     - For *G* = 0 to 7: ``colG_valid``, then ``colG_data[23]`` down to
       ``colG_data[0]``, each group within the span of its partition
       (x from 508.76 *G* to 508.76 *G* + 505 um). ``col_window_start`` sits in
       the gap between groups 3 and 4 (x about 2,035 um).
   * - west, north to south
     - ``test_mode``, ``scan_en``, ``clk_core``, ``rst_core_n``, ``clk_reg``
       and ``rst_reg_n`` at the height of the channel (y from 807 to 779 um),
       then ``scan_in[0]`` to ``scan_in[30]`` and ``scan_out[0]`` to
       ``scan_out[30]`` (y from 725 to 559 um), then the AXI4-Lite channels AW,
       W, B, AR and R in that order (y from 546 um down), each with its valid,
       ready and then its buses from the most significant bit.
   * - notch top (y = 734.40 um, facing south), west to east
     - ``hit_valid``, ``hit_ready``, ``hit_data[31]`` down to ``hit_data[0]``.

3. Supplies
===========

The block has one supply pair, ``vccd1`` and ``vssd1``, at 1.8 V nominal. Its
supply pins are horizontal met5 straps. The chip's ring must meet every strap at
the west edge, and the straps of the north band (y from 734.40 to 1,468.80 um) also at
the east edge above the notch. The north band straps carry the current of all
eight partitions in a row and are sized to be fed from both ends, so the east
connection is required. The south part's straps are fed from the west edge.

The block's share of the static IR limit is 3% per rail, split as 1.5% in the
partition and 1.5% at the top, measured from the block's edges. The chip's drop
up to those edges is not part of it. The analysis takes 6 mW per history bank and
4 mW for the output buffer.

4. Clocks
=========

The block takes two clocks, given in the following table.

=============  =============  ============  ===================================
Clock          ``func``       ``shift``     Source
=============  =============  ============  ===================================
``clk_core``   80 MHz         20 MHz        twice the 40 MHz beam reference
``clk_reg``    40 MHz         20 MHz        ``clk_core`` divided by two
=============  =============  ============  ===================================

Both must come from the 40 MHz reference with their rising edges aligned at the
block's pins. The block times the crossing between them as synchronous, with
50 ps of hold uncertainty, so the skew between the two pins must stay well inside
that figure. Inside the block, the ``clk_reg`` tree is balanced to the
``clk_core`` latency at the register bridge. The insertion delay from each clock
pin to the registers is measured at clock tree synthesis and carried in the
Liberty views. See the run record for its value.

5. Resets
=========

``rst_core_n`` and ``rst_reg_n`` are active low and may be driven asynchronously.
Each is synchronized in its own domain for both assertion and release, so a reset
takes effect only with its clock running. Each must be held low for at least
4 ``clk_reg`` cycles (100 ns) with both clocks running. The two resets are
independent, and either may be asserted alone.

``col_window_start`` is high while the core is in reset, and the matrix must take
the first core cycle after ``rst_core_n`` is released as the start of window 0.
After the release the block clears its history banks for 256 core cycles
(3.2 us). Records sent during that time are discarded, and the register port
accepts no transfer until the clear ends.

The register port's readies fall a few cycles after a reset pin falls, because
the reset passes its synchronizer first (limits in the port and register
interface, section 4.1). Software must expect SLVERR on a write offered as the
core enters reset, which is not performed, and must treat a table write in
flight at that moment as possibly performed. The time-walk tables are not reset
and must be written over the register port after power-up, before hits are used.
In ``shift`` both resets must be held high.

6. Port budgets
===============

The port budgets are given in the following table. Each is the delay outside the
block, counted from the mean clock arrival at the port registers, with a minimum
of 0 ns. The block keeps the period less the budget and 3% uncertainty. Every port
is timed with a ``sky130_fd_sc_hd__buf_4`` driver and a 20 fF load.

=========================  ============  ==========  ==========  ==============
Interface                  Clock         In (ns)     Out (ns)    Block (ns)
=========================  ============  ==========  ==========  ==============
columns                    ``clk_core``  4.4         5.0         7.7 in, 7.1 out
hit link                   ``clk_core``  5.0         5.0         7.1
AXI4-Lite                  ``clk_reg``   12.5        12.5        11.75
scan (``shift``)           both          10.0        10.0        38.5
resets                     none          max 12.5    none        none
=========================  ============  ==========  ==========  ==============

The column output is ``col_window_start``, which the matrix must use to align its
windows (block specification, section 2).

7. Scan and modes
=================

The modes are set by two static pins: ``func`` with ``scan_en`` = 0 and
``test_mode`` = 0, and ``shift`` with both at 1. The block has 25 scan chains.
Chains 0 to 15 pass through the partitions, chains 16 to 23 through the top's
``clk_core`` logic, and chain 24 through the ``clk_reg`` logic. Each chain runs
within one clock domain, and the chain lengths are listed in the run record. In
``test_mode`` the reset synchronizers are bypassed and the partitions take
``rst_core_n`` straight from the pin.

8. Deliverables
===============

The hand-off views are built from a clean checkout with ``make column_group-all``
and then ``make pixel_periphery-all``. Each runs its level through synthesis,
placement, clock tree, routing and finishing, and writes its GDS and views. ``make
signoff`` rebuilds every level and runs the sign-off checks. The views are given in the following table. The three corners
are ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - File
     - Content
   * - ``build/pixel_periphery/6_final.gds``
     - layout, partitions included
   * - ``build/pixel_periphery/views/pixel_periphery.lef``
     - abstract
   * - ``build/pixel_periphery/views/pixel_periphery_CORNER.lib``
     - timing model, one per corner
   * - ``build/pixel_periphery/6_final.v``
     - netlist
   * - ``build/pixel_periphery/views/pixel_periphery_CORNER.spef``
     - parasitics, one per corner
   * - ``constraints/pixel_periphery/func.sdc``
     - constraints in ``func``
   * - ``constraints/pixel_periphery/shift.sdc``
     - constraints in ``shift``

The SRAMs have typical-only timing views, derated in the flow, so the Liberty
timing of paths through them is an estimate.
