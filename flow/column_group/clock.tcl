# ==============================================================================
# clock.tcl
# Clock tree of column_group
# ==============================================================================

# One tree from clk_core to 692 flops, 16 clock gates and the bank's two
# clock pins. Leaves of 24 sinks within 60 um gave 305 ps of clock-pin slew at
# the typical corner once routed, against sign-off's 150 ps, so leaves take at
# most 12 sinks within 40 um.
set_wire_rc -clock -layers {met3 met4}

# The bank's clk0 and clk1 sit on opposite faces, about 800 um apart around
# the bank. Shared by one leaf, they saw 0.77 ns of slew at the slow corner,
# so macro sinks are clustered only within 40 um and each clock pin gets a
# leaf buffer of its own. Dummy loads are left out, because one inv_16 on a
# trunk net added 33 fF there and 50 ps to the slew of its registers.
clock_tree_synthesis \
  -root_buf   sky130_fd_sc_hd__clkbuf_16 \
  -buf_list   {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 4 \
  -macro_clustering_max_diameter 40 \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

# ------------------------------------------------------------------------------
# Port buffer
# ------------------------------------------------------------------------------

# clk_core enters on the south edge, far from the root buffers at the tree's
# centre. Driven by the port alone, that wire reached 0.75 ns of slew at the
# slow corner, so a clkbuf_16 is placed just inside the pin.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm $design(clock_port)] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set buffer_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]), [$core_box xMax]) / double($unit)}]
set buffer_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]), [$core_box yMax]) / double($unit)}]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $design(clock_port) \
  -location [list $buffer_x $buffer_y] -buffer_name clkbuf_port_$design(clock_port) -net_name $design(clock_port)_port

# ------------------------------------------------------------------------------
# Sinks on trunk nets
# ------------------------------------------------------------------------------

# The tree hangs a few registers straight on a trunk net beside its leaf
# buffers, far from the driver. Those saw up to 0.24 ns of clock slew at the
# typical corner, so each gets a leaf buffer of its own next to it.
foreach pin [get_pins -hierarchical */CLK] {
  set net [get_nets -of_objects $pin]
  set trunk 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {[string match *__clkbuf_* [get_property [get_cells -of_objects $load] ref_name]]} {
      set trunk 1
    }
  }
  if {$trunk} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [get_full_name $net] -load_pins [get_full_name $pin] \
      -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] -buffer_name clkbuf_sink -net_name clknet_sink
  }
}
