# ==============================================================================
# config.tcl
# Settings of the pixel_periphery top level
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set design(top)              pixel_periphery
set design(clock_port)       clk_core
set design(clock_period)     12.5
set design(scan_enable)      scan_en
set design(scan_in)          scan_in
set design(scan_out)         scan_out
set design(scan_clock)       clk_core
set design(scan_chain_max)   600

# Chains 0 to 15 pass through the partitions and need no stitching here
set design(scan_groups) {
  {clk_core 16 18}
  {clk_reg  34  1}
}

# ------------------------------------------------------------------------------
# Parasitic estimate
# ------------------------------------------------------------------------------

# The top's clock trunks run far on met3, where the set-up's estimate carried
# 0.250 fF per global-route micron against OpenRCX's 0.229 on the long nets
# (run pp-r6c, 200 worst paths at ss: mean error 3.21%, worst 6.26%, mostly
# launch latency). met3 capacitance is lowered by 12% here, a factor taken
# from the 200 worst paths of both levels at ss and ff and checked on the
# same paths. The partition keeps the set-up as calibrated. Two builds of it
# with the factor in the kit (runs cg-r12 and cg-r12b) ended detailed routing
# with 2,115 and 1,472 violations, where run cg-r11-rc had none.
#
# The merge's band routes real wires on met1 between its dense registers,
# where the set-up's met1 factor assumes met1 only as pin stubs (the
# partition's calibration). On the final database of run pp-r8 the scan-enable
# chain into the merge (25 buffers over 2,593 um of met1, 1,734 of met2 and
# 1,049 of met3) was estimated 5.78% short at ss, while most other paths were
# estimated long, so met3 could not serve both (0.94: ss worst -5.24%; 1.00:
# ss worst +5.27%). met1 capacitance is raised by 15% here, between two
# factors that both pass on pp-r8's 200 worst paths with met3 at 0.88: 1.10
# (ss mean 2.19%, worst -4.58%; ff 0.65%, -3.37%) and 1.20 (ss 2.53%,
# +4.43%; ff 0.85%, +3.97%). The placement estimate averages met2 and met3,
# so the factor acts from global route on.
set design(rc_factors)       {met3 0.88 met1 1.15}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set design(synth_load_pf)    0.01
set design(black_boxes)      {column_group}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# All sizes are whole sites (0.46 um) across and whole rows (2.72 um) up, so
# the partitions' tracks and rows line up with the top's.
set design(group_master)     column_group
set design(group_count)      8
set design(group_pitch)      508.76
set design(group_origin)     {1.84 900.32}
set design(channel)          {758.88 900.32}
set design(notch)            {3052.56 0.00 4070.08 758.88}
set design(width)            4070.08
set design(height)           1517.76

# Notched outline, counter-clockwise from the southwest corner. The core is
# the outline less one row at the bottom, top and notch edges and four sites
# at the sides, so that no rail lies on the outline.
set design(core_margin)      {1.84 2.72}
lassign $design(notch) notch_x1 notch_y1 notch_x2 notch_y2
lassign $design(core_margin) margin_x margin_y
proc notched {x1 y1 x2 y2 notch_x notch_y} {
  return [list $x1 $y1 $notch_x $y1 $notch_x $notch_y $x2 $notch_y $x2 $y2 $x1 $y2]
}
set design(die)  [notched 0 0 $design(width) $design(height) $notch_x1 $notch_y2]
set design(core) [notched $margin_x $margin_y \
  [expr {$design(width) - $margin_x}] [expr {$design(height) - $margin_y}] \
  [expr {$notch_x1 - $margin_x}] [expr {$notch_y2 + $margin_y}]]

# Output buffer by the notch, clear of it for its east pins. It stands on the
# south edge, clear of it for its bottom pins, so that the rows above it
# carry the traffic from the eastern groups to the merge. Against the channel
# it left only the channel's 80 um for that traffic, which overflowed.
set design(buffer_master)       sky130_sram_2kbyte_1rw1r_32x512_8
set design(buffer_notch_gap)    20.0
set design(buffer_bottom_gap)   20.0
set design(buffer_halo)         {8 6}

# Rows are cut this far around every macro. The output buffer has a wider
# halo of its own.
set design(macro_halo)       {1 1}

set design(pin_layer_vertical)   met2
set design(pin_layer_horizontal) met3
set design(pin_pitch_west)       2.72

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set design(place_density)    0.35
set design(density_limits)   {}
set design(max_wire_length)  600

# The output buffer's write data and address pins get a buffer next to them.
# Their nets are held by the post-route repair, which keeps the routes into
# the macro, and four data pins were left at 0.63 ns of slew in run pp-r5.
set design(buffered_pins)    {u_output_buffer.u_ram.u_sram/din0[*] u_output_buffer.u_ram.u_sram/addr0[*]
                              u_output_buffer.u_ram.u_sram/addr1[*]}
set design(pin_buffer)       sky130_fd_sc_hd__buf_4

# Scan enable and the core reset reach thousands of pins, so they are split
# into local clusters before the timing-driven pass.
set design(fanout_limit)     500
set design(fanout_buffer)    sky130_fd_sc_hd__buf_4

# Hold cells after the tree and at global route keep the stage's setup
# margin on the paths they lengthen. With none, one delay gate at the root of
# a fanout tree fixed a single gated-clock endpoint and put 1.33 ns on 105 of
# the 200 worst routed paths (run pp-r7b).
set design(hold_keeps_stage_margin) 1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Routed nets in the merge's band detour round congestion. After run pp-r6's
# route, extracted slew broke the 0.5 ns limit on 4,076 pins at ss (median
# 0.05 ns over), and 277 nets broke an antenna ratio, mostly met3 side area
# at a median of 1.42 times the limit, against a repair aimed 30% below it.
# A slew margin of 20% asks 0.40 ns of the a222oi_1 register read gates, whose
# rise alone takes up to 0.42 ns at ss, and repair then strung buf_1 cells one
# behind another (5,514 cells, 3,633 of them driving only the next, on run
# pp-r7b's tree database; 21 of them cost 3.94 ns on its worst routed path).
# At 10% it added 739 cells, 32 of them in strings, and left the same 71 pins
# over the limit.
set design(grt_slew_margin)  10
set design(antenna_margin)   50

# ------------------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------------------

# Worst path through each group of pins, as listed in the stage summaries
set design(report_paths) {
  "merge input"            {u_merge.*/D}
  "arbiter hop"            {u_arbiter.*/D}
  "into partitions"        {u_group*/cfg_valid u_group*/cfg_write u_group*/cfg_addr* u_group*/cfg_wdata* u_group*/time_*}
  "out of partitions"      {u_group*/hit0_* u_group*/hit1_* u_group*/cfg_rdata* u_group*/cfg_busy}
  "output buffer write"    {u_output_buffer.u_ram.u_sram/din0* u_output_buffer.u_ram.u_sram/addr0*}
  "output buffer read"     {u_output_buffer.u_ram.u_sram/dout1*}
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set design(clock_root_buffer)       sky130_fd_sc_hd__clkbuf_16
set design(clock_buffers)           {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set design(clock_delay_cells)       {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkbuf_2}
set design(clock_balance_tolerance) 0.05

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set design(min_route_layer)  met1
set design(max_route_layer)  met4
set design(min_clock_layer)  met2
set design(route_adjust)     0.15
