# ==============================================================================
# clock.tcl
# Clock tree of column_group
# ==============================================================================

# One tree from clk_core to 820 flops, 32 clock gates and the bank's two
# clock pins. Clusters stay small because the gated rows of the time-walk
# table sit close together.
set_wire_rc -clock -layers {met3 met4}

clock_tree_synthesis \
  -root_buf   sky130_fd_sc_hd__clkbuf_16 \
  -buf_list   {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 60 \
  -balance_levels \
  -repair_clock_nets
