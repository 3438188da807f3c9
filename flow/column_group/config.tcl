# ==============================================================================
# config.tcl
# Settings of the column_group partition
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set design(top)              column_group
set design(clock_port)       clk_core
set design(clock_period)     12.5
set design(scan_enable)      scan_en
set design(scan_in)          scan_in
set design(scan_out)         scan_out
set design(scan_clock)       clk_core
set design(scan_chain_max)   600

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set design(synth_load_pf)    0.01

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Eight partitions sit at a 509 um pitch in the block's north band.
set design(die)              {0 0 505 600}
set design(core)             {5.52 5.44 499.56 594.56}
set design(bank_master)      sky130_sram_1kbyte_1rw1r_32x256_8
set design(bank_origin)      {28.98 84.32}
set design(macro_halo)       {8 6}
# The west channel exists for the read port: buffers at the dout1 pins and the
# read register. General logic placed there reaches the east side only by a
# long detour around the bank, so the channel is kept at low density.
set design(density_limits) [list [list 5.52 5.44 [expr {[lindex $design(bank_origin) 0] - [lindex $design(macro_halo) 0]}] 594.56 30]]

set design(pin_layer_vertical)   {met2 met4}
set design(pin_layer_horizontal) met3

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set design(place_density)    0.55
set design(max_wire_length)  400

# Every switching pin of the bank has a buffer next to it. The read data
# pins allow only 27.6 fF, which the wire to the read register alone can
# exceed, and a long address wire missed the 0.5 ns slew limit once routed.
set design(buffered_pins)    {u_bank.u_sram/dout1[*] u_bank.u_sram/addr0[*] u_bank.u_sram/addr1[*]
                              u_bank.u_sram/din0[*] u_bank.u_sram/csb0 u_bank.u_sram/csb1}
set design(pin_buffer)       sky130_fd_sc_hd__buf_2

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set design(min_route_layer)  met1
set design(max_route_layer)  met4
set design(min_clock_layer)  met2
set design(route_adjust)     0.15

# The set-up's met1 factor counts the estimate's met1 stubs at each pin, which
# routed met1 does not have. Global route here also runs signals tens of um
# on met1 below the core, between the port pins, where OpenRCX reads about
# 0.21 fF/um against the set-up's 0.12: the column inputs through a hold gate
# and an input buffer (cfg_wdata[3] to table_data[3]_reg/D) were estimated
# 7.1% short at ss and 6.5% at ff on cg-r19's final database. On that
# database's 200 worst paths, met1 capacitance at 1.2 times the set-up's
# missed 5% at ss (-5.59%), 1.4 met it at both corners (ss worst -4.08%, mean
# 1.10%; ff worst +3.71%, mean 2.66%) and 1.7 missed at ff (+5.02%). The
# placement estimate reads met2 and met3 only, so the factor acts from global
# route on.
set design(rc_factors)       {met1 1.4}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Paths reported by name at every corner: label, pins passed
set design(report_paths) {
  "bank read (dout1 to read register)"   u_bank.u_sram/dout1[*]
  "bank read address"                    u_bank.u_sram/addr1[*]
  "pixel-state loop (C3 to C4)"          u_state.start_c4[*]_reg/D
  "bank write data"                      u_bank.u_sram/din0[*]
}
