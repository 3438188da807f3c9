# ==============================================================================
# clock.tcl
# Clock tree of column_group
# ==============================================================================

# One tree from clk_core to 692 flops, 16 clock gates and the bank's two
# clock pins. Leaves of 24 sinks within 60 um gave 305 ps of clock-pin slew at
# the typical corner once routed, against sign-off's 150 ps, so leaves take at
# most 12 sinks within 40 um.
set_wire_rc -clock -layers {met3 met4}

clock_tree_synthesis \
  -root_buf   sky130_fd_sc_hd__clkbuf_16 \
  -buf_list   {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -repair_clock_nets
