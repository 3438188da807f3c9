# ==============================================================================
# route.tcl
# Global-route capacity of the pixel_periphery top
# ==============================================================================

# About 265 nets cross the channel at the notch's northwest corner, on met1
# and met3. met1 keeps room for pin access and rails in the logic area, since
# full met1 capacity left 38,188 met1 shorts in run pp-r3, so met3 takes its
# full capacity instead. Trial global routes of run pp-r4's clock-tree
# database overflowed by 163 with met3 at 0.15 and by none at 0.
#
# The larger merge of run pp-r6 needs more horizontal room in the south part
# than met3 alone gives. Its clock-tree database started with an overflow of
# 4,939 and kept 202 after 30 rounds with met1 at 0.45, 47 at 0.40, and
# routed clean in 152 s at 0.35, which is trial d of run pp-r4.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.15

# ------------------------------------------------------------------------------
# Output buffer read pins
# ------------------------------------------------------------------------------

# The read data pins on the output buffer's north edge lie in a gcell row
# that the bank's obstructions leave without met2 or met4 crossings to the
# row above. Open met1 and met3 along that row let read nets that miss their
# own pin exit run to the bank's corner and back (460 um of guide for a 50 um
# route in run pp-r6e), so both are closed over the bank's width. Gcells are
# 15 met2 pitches, and a region adjusts only the gcells it overhangs on both
# sides, so it reaches half a gcell past the pin row.
set gcell_size [expr {15 * [lindex [lsearch -inline -index 0 $kit(tracks) met2] 2]}]
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
foreach buffer_inst [[ord::get_db_block] getInsts] {
  if {[[$buffer_inst getMaster] getName] ne $design(buffer_master)} {
    continue
  }
  set buffer_box [$buffer_inst getBBox]
  set pin_row    [expr {floor([$buffer_box yMax] / double($dbu) / $gcell_size)}]
  set read_region [list \
    [expr {[$buffer_box xMin] / double($dbu) - $gcell_size}] [expr {($pin_row - 0.5) * $gcell_size}] \
    [expr {[$buffer_box xMax] / double($dbu) + $gcell_size}] [expr {($pin_row + 1.5) * $gcell_size}]]
  foreach layer {met1 met3} {
    set_global_routing_region_adjustment $read_region -layer $layer -adjustment 1.0
  }
}
