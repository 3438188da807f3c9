=====================================================
Consett-EOC pixel periphery: ports and registers
=====================================================

1. Ports of pixel_periphery
===========================

The block has three data interfaces: eight column streams from the matrix, a
32-bit hit link to the serializer and an AXI4-Lite register port. The top-level
ports are given in the tables below. A budget is the delay outside the block,
counted from the mean clock arrival at the port registers, with a minimum of 0 ns.
Unless stated otherwise, every port is timed in ``func`` only.

The clock, reset and test ports are given in the following table.

===============  ====  =====  ============  =======================  ======
Port             Dir   Width  Clock         Budget (ns)              Edge
===============  ====  =====  ============  =======================  ======
``clk_core``     in    1      clock         none                     west
``clk_reg``      in    1      clock         none                     west
``rst_core_n``   in    1      none          max delay 12.5           west
``rst_reg_n``    in    1      none          max delay 12.5           west
``scan_en``      in    1      none          static in each mode      west
``test_mode``    in    1      none          static in each mode      west
``scan_in``      in    35     shift clocks  in 10 (``shift``)        west
``scan_out``     out   35     shift clocks  out 10 (``shift``)       west
===============  ====  =====  ============  =======================  ======

The column ports are given in the following table. *G* runs from 0 to 7.

======================  ====  =====  ============  ===========  ======
Port                    Dir   Width  Clock         Budget (ns)  Edge
======================  ====  =====  ============  ===========  ======
``colG_valid``          in    1      ``clk_core``  in 4.4       north
``colG_data``           in    24     ``clk_core``  in 4.4       north
``col_window_start``    out   1      ``clk_core``  out 5.0      north
======================  ====  =====  ============  ===========  ======

The hit link ports are given in the following table.

===============  ====  =====  ============  ===========  =====================
Port             Dir   Width  Clock         Budget (ns)  Edge
===============  ====  =====  ============  ===========  =====================
``hit_valid``    out   1      ``clk_core``  out 5.0      notch top, south-facing
``hit_data``     out   32     ``clk_core``  out 5.0      notch top, south-facing
``hit_ready``    in    1      ``clk_core``  in 5.0       notch top, south-facing
===============  ====  =====  ============  ===========  =====================

The AXI4-Lite ports are given in the following table. Every one is on the west
edge and timed on ``clk_reg`` with 12.5 ns outside in each direction. AxPROT is
not used and is not a port.

=================  ====  =====
Port               Dir   Width
=================  ====  =====
``axi_awvalid``    in    1
``axi_awready``    out   1
``axi_awaddr``     in    12
``axi_wvalid``     in    1
``axi_wready``     out   1
``axi_wdata``      in    32
``axi_wstrb``      in    4
``axi_bvalid``     out   1
``axi_bready``     in    1
``axi_bresp``      out   2
``axi_arvalid``    in    1
``axi_arready``    out   1
``axi_araddr``     in    12
``axi_rvalid``     out   1
``axi_rready``     in    1
``axi_rdata``      out   32
``axi_rresp``      out   2
=================  ====  =====

Scan chains 0 to 33 are on ``clk_core`` and chain 34 on ``clk_reg``, both at 50 ns
in ``shift``. Chains 2\ *g* and 2\ *g* + 1 pass through group *g*.

2. Ports of column_group
========================

Each partition instance ``u_groupG`` has the ports given in the following table.
All are on ``clk_core``. Every port but the clock, reset and scan ports is
registered inside the partition. The budget derivation is in the block
specification, section 18.3.

==================  ====  =====  ===================================  ===========  ======
Port                Dir   Width  Meaning                              Budget (ns)  Edge
==================  ====  =====  ===================================  ===========  ======
``clk_core``        in    1      core clock                           none         south
``rst_core_n``      in    1      core reset from the top's partition  in 8.0       south
                                 reset register, active low
``scan_en``         in    1      scan shift enable                    static       south
``test_mode``       in    1      test mode                            static       south
``scan_in``         in    2      chain inputs                         in 20.0      south
``scan_out``        out   2      chain outputs, tied low in the RTL   out 20.0     south
                                 and stitched by the flow
``col_valid``       in    1      record valid                         in 5.4       north
``col_data``        in    24     record                               in 5.4       north
``time_window``     in    7      window of the records arriving in    in 8.0       south
                                 this cycle (the top's window - 1)
``time_turn``       in    2      low 2 bits of that window's turn     in 8.0       south
``hitL_valid``      out   1      lane valid                           out 8.0      south
``hitL_pixel``      out   8      pixel address                        out 8.0      south
``hitL_time``       out   10     corrected time                       out 8.0      south
``hitL_tot``        out   8      ToT                                  out 8.0      south
``hitL_turn``       out   2      turn tag of the corrected time       out 8.0      south
``hitL_window``     out   2      low 2 bits of the closing window     out 8.0      south
``cfg_valid``       in    1      one-cycle access request             in 8.0       south
``cfg_write``       in    1      1 for a write, 0 for a read          in 8.0       south
``cfg_addr``        in    8      word address in the group's space    in 8.0       south
``cfg_wdata``       in    8      write data                           in 8.0       south
``cfg_rdata``       out   32     read data, valid exactly 2 cycles    out 8.0      south
                                 after ``cfg_valid``
``cfg_busy``        out   1      high while the bank clears, from     out 8.0      south
                                 reset to the end of top cycle 256
==================  ====  =====  ===================================  ===========  ======

*L* is the lane, 0 or 1. The ``cfg_addr`` word addresses are 0x00 (``RECORDS``), 0x01 (``HITS``), 0x02
(``DROPPED_CLOSES``) and 0x40 + *i* for table entry *i*. The scan budgets are for
``shift``, and in ``func`` the scan ports take 5.0 ns in each direction. A hit on ``hit0_*`` or ``hit1_*`` appears in C7 of its record (the
block specification, section 4), in every group alike.

The partition's ``rst_core_n`` is released one core cycle after the top's core
reset. The cycles in which the counters count, a table write takes effect and
the bank clear ends are given in the block specification, sections 4, 7 and
14.2.

3. Column and link protocols
============================

3.1 Columns
-----------

Each ``colG_valid`` and ``colG_data`` pair carries at most one record per cycle,
sampled at the rising edge of ``clk_core``. There is no ready. The record fields,
the window rules and the history rules are in the block specification, sections
2, 3 and 5.

The window timing after a core reset is given in the following table, as an
example of the strobe and the record slots.

=============  ======================  =====================================
Core cycles    ``col_window_start``    Records presented
=============  ======================  =====================================
core reset     high throughout         none taken
0 to 3         high in cycle 0         of window 127 of the previous turn
4 to 7         high in cycle 4         of window 0
8 to 11        high in cycle 8         of window 1
256 to 259     high in cycle 256       of window 63, taken from cycle 257
260 to 263     high in cycle 260       of window 64
=============  ======================  =====================================

The strobe's register resets high, so the strobe is high during the core reset
and in cycle 0. The matrix takes the first cycle after the core reset ends as the
start of window 0. Records presented up to cycle 256 fall in the bank clear and
are discarded, and records are taken from cycle 257 (block specification,
section 14.2).

3.2 Hit link
------------

``hit_valid`` and ``hit_data`` are driven from registers, and ``hit_ready`` is
sampled at the rising edge of ``clk_core``, with no combinational path from
``hit_ready`` to the outputs. A word moves when ``hit_valid`` and ``hit_ready`` are
both high at a rising edge. While ``hit_valid`` is high the word on ``hit_data``
does not change and ``hit_valid`` does not fall until the word moves, except at a
core reset, which drops the word. ``hit_ready`` may be low for any number of
cycles. The link then carries one word per cycle while ``hit_ready`` is high and
the buffer holds words. The word order, the frame rules and the CRC are in the
block specification, section 11.

4. Register port
================

4.1 Transfers
-------------

The register port is an AXI4-Lite slave on ``clk_reg`` with a 12-bit byte address
and 32-bit data. Addresses are word aligned, and ``axi_awaddr[1:0]`` and
``axi_araddr[1:0]`` are ignored. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are decoded from registers only, and no input pin, reset pins
included, has a combinational path to any output.

The three readies are high when the slave is idle, and low in the following
cases:

* while the register domain or the core is in reset, from at most 7 core cycles
  after ``rst_core_n`` falls and at most 4 ``clk_reg`` cycles after ``rst_reg_n``
  falls;
* while the bank clear runs;
* from the acceptance of a transfer until its response is taken, except for the
  other half of a write.

The readies rise in the ``clk_reg`` cycle that begins at the edge at which the
response is taken.

The write address and the write data can be accepted in the same cycle or in
different cycles, in either order. Once one of them has been accepted, the ready of the other
stays high until it is accepted too, and the write is then performed. A read
accepted in the same cycle as a write's address or data is performed after that
write. Apart from that case, one transfer is outstanding at a time. The other
half's ready is also low during a core reset and the bank clear. A write whose
halves straddle a core reset, with a read accepted with its first half, is
performed and answered normally after the clear.

Every accepted transfer is answered exactly once. ``axi_bvalid`` and
``axi_rvalid`` are held until ``axi_bready`` and ``axi_rready``. A response
follows its acceptance after the fixed latency given in the block specification,
section 13, when the core is ready, the same for every register. Reads have no side effects.

4.2 Register map
----------------

Release 1.2 adds the group mask register ``GROUP_MASK`` and the ``REVISION``
field of ``CONFIG``. Release 1.1 answers every access to 0x010 with SLVERR and
reads ``REVISION`` as 0. Every other register is the same in both releases.
Software takes a ``REVISION`` of 1 or more to mean that the block has the mask.

The registers are given in the following table. *g* is the group, 0 to 7, and *i*
the table entry, 0 to ``TIMEWALK_DEPTH`` - 1.

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 48

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``STATUS``
     - RO
     - [0] bank clear busy, [31:16] the turn of cycle A + 1 for a read whose
       access cycle is A, others 0
   * - 0x004
     - ``SKIPPED``
     - RO
     - skipped turns since reset
   * - 0x008
     - ``LINK_WORDS``
     - RO
     - link words moved since reset
   * - 0x00C
     - ``CONFIG``
     - RO
     - [7:0] ``TIMEWALK_DEPTH``, [15:8] ``MERGE_SPAN``, [23:16] ``REVISION``
       (1 in release 1.2, 0 in release 1.1), others 0. At a depth of 16 and a
       span of 8 it reads 0x00010810 in release 1.2 and 0x00000810 in
       release 1.1.
   * - 0x010
     - ``GROUP_MASK``
     - RW
     - [7:0] bit *g* set discards the hits of group *g* at the merge input,
       [31:8] read as 0 (release 1.2)
   * - 0x100 + 0x20 *g*
     - ``RECORDS_g``
     - RO
     - records processed by group *g*
   * - 0x104 + 0x20 *g*
     - ``HITS_g``
     - RO
     - closes put on a lane by group *g*, saturation closes included
   * - 0x108 + 0x20 *g*
     - ``DROPPED_CLOSES_g``
     - RO
     - closes dropped beyond two per record
   * - 0x10C + 0x20 *g*
     - ``JOINED_g``
     - RO
     - joined hits written into queue *g*
   * - 0x110 + 0x20 *g*
     - ``QUEUE_DROPS_g``
     - RO
     - hits dropped at queue *g*, joined hits included
   * - 0x114 + 0x20 *g*
     - ``STALE_g``
     - RO
     - stale hits removed on the path of queue *g*
   * - 0x400 + 0x100 *g* + 4 *i*
     - ``TIMEWALK_g[i]``
     - RW
     - [7:0] time-walk entry *i* of group *g*, [31:8] read as 0

Every other address is unmapped. This includes 0x014 to 0x0FC (0x010 to 0x0FC
in release 1.1), offsets 0x18 and 0x1C of each group's counter block and table
entries at or above ``TIMEWALK_DEPTH``.

Every counter is 32 bits wide, wraps, and is cleared by a core reset and not by a
register reset. A record is counted in ``RECORDS_g`` when it is taken for
processing, outside the reset and the bank clear. ``STATUS[0]`` reads as 0 over
this port, because no access is accepted while the clear runs. The time-walk
entries are unknown after power-up and keep their contents through both resets.
``GROUP_MASK`` is the only register that the register reset clears, and a core
reset keeps it. It is unknown after power-up until the first register reset.
What the mask does to hits and counters, and the first hit that a write
applies to, are given in the block specification, sections 8 and 13.

4.3 Responses
-------------

The responses are given in the following table.

============================================  ========  ===================================
Access                                        Response  Effect
============================================  ========  ===================================
read of a mapped register                     OKAY      data returned
read of an unmapped address                   SLVERR    data 0
write to a table entry, ``wstrb[0]`` = 1      OKAY      entry takes ``wdata[7:0]``
write to a table entry, ``wstrb[0]`` = 0      OKAY      no change
write to ``GROUP_MASK``, ``wstrb[0]`` = 1     OKAY      ``GROUP_MASK`` takes ``wdata[7:0]``
write to ``GROUP_MASK``, ``wstrb[0]`` = 0     OKAY      no change
write to a read-only or unmapped address      SLVERR    no change
transfer cut by a core reset (section 4.4)    SLVERR    read data 0
============================================  ========  ===================================

Strobes other than ``wstrb[0]`` are ignored. A transfer cut by a core reset is
answered at most 8 core cycles after the core enters reset.

4.4 Colliding requests and resets
---------------------------------

The outcome wherever two requests can meet on one register or resource is given
in the following table. Where the order is free, the testbench must accept every
outcome listed.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - AXI read and write to one register, valid in the same cycle
     - Both are accepted. The write is performed first and the read returns the
       new value. The order of the B and R responses is free.
   * - AXI read accepted with only one half of a write
     - The read waits for the other half and is performed after the write.
   * - table write and a lane lookup of the same entry
     - A lookup in the cycle in which the write reaches the ``cfg_`` ports or in
       the next cycle returns the old value, and later lookups the new value
       (block specification, section 7).
   * - counter read in a cycle in which the counter counts
     - The read returns the value before that cycle's count. A partition
       counter is read in cycle A + 2 (block specification, section 13).
   * - access in the first cycle after the register reset ends
     - Accepted in that cycle if the core is out of reset and the clear has
       ended, and performed normally. A read of ``GROUP_MASK`` returns 0.
   * - access in the first cycle after the core reset ends
     - Not accepted while the clear runs, to the end of core cycle 256. The
       readies rise at the first ``clk_reg`` edge from the start of core cycle
       260, and a request held valid through the clear is performed normally
       in cycle 262 or 263. A read of ``GROUP_MASK`` returns the value kept
       through the reset.
   * - transfer accepted before the core enters reset, not yet answered
     - The core enters reset in the core cycle that begins at the edge at
       which its synchronized reset asserts. If that is cycle A + 6 or later,
       the transfer is answered normally. If it is earlier, the transfer is
       answered SLVERR with read data 0, at most 8 core cycles after the core
       enters reset, and a transfer not yet performed is not performed. A
       write to a table entry that the core had already performed stays in
       effect, so the entry holds the old or the new value (order free). The
       exception is a write whose halves straddle the reset. The other half's
       ready is also low during the core reset and the clear, and the write,
       with a read accepted with its first half, is performed and answered
       normally after the clear.
   * - ``GROUP_MASK`` write accepted before the core enters reset, not yet
       answered
     - Answered as in the row above. The core reset keeps ``GROUP_MASK``, so
       it holds the new value if the core performed the write before entering
       reset and the old value otherwise (order free).
   * - write offered as the core enters reset, before the readies fall
     - Answered SLVERR at most 8 core cycles after the core enters reset, and
       not performed.
   * - register reset asserted while a transfer crosses the bridge
     - No response is given. A write is performed if the core took the request
       before the reset reached it, so a table entry holds the old or the new
       value (order free). A read has no effect.
   * - register reset asserted with ``GROUP_MASK`` set, a write to it in flight
     - No response is given. ``GROUP_MASK`` is 0 from the core cycle that begins
       at the ``clk_reg`` edge at which the synchronized register reset asserts
       (block specification, section 14.3), whether or not the write was
       performed, and stays 0 until it is written after the reset. A write
       performed before that edge applies to the hits presented from its cycle
       A + 1 until then. Processing carries on.
   * - records during the core reset and the bank clear
     - Discarded and not counted. Pulses left open by them are dropped by the
       gap rule.
   * - ``hit_ready`` during the core reset
     - Ignored. ``hit_valid`` stays low, and a word presented at the start of the
       reset is lost with the buffer.
   * - two records of one pixel within 3 cycles
     - The later record takes the younger one's forwarded state (block
       specification, section 4).
   * - two merge probers matching one candidate
     - Settled by the prober order of the block specification, section 8.
   * - ``GROUP_MASK`` write and hits at the merge input
     - A hit presented on a partition's ``hitL_*`` ports in the write's access
       cycle A or earlier is judged by the old value, and one presented in cycle
       A + 1 or later by the new value (block specification, section 13).
   * - mask change while a charge-shared pair is half inside the merge
     - The half in the delay line finishes as before. A partner whose group is
       masked when it is presented is discarded, and the stored half leaves
       unjoined. A stored half whose own group is masked later is still joined
       by an unmasked partner, and the joined hit goes to the stored half's
       queue and counts in its ``JOINED_g`` (block specification, section 8).
   * - two lanes writing a queue with one free slot
     - Lane 0 is written, lane 1 is dropped and counted.
   * - trailer, header and hit ready in one cycle
     - Written in the order trailer, header, hit, one per cycle.
   * - hit that turns stale at a turn end
     - Removed at the queue input, at the head of its queue or arbiter buffer,
       or at the formatter input, and counted once. It never reaches the link.
