# ==============================================================================
# place.tcl
# Global placement, scan chains, repair and legalization
# ==============================================================================

source flow/lib/common.tcl
load_stage $build/2_floorplan.odb
use_cells data

# conb_1 next to some cells breaks npc.2, so it keeps a site free on each side
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Density limits guide global placement only. check_placement reads a partial
# blockage as a full one, so they are removed before legalization.
foreach limit $design(density_limits) {
  lassign $limit x1 y1 x2 y2 density
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $density
}

global_placement -skip_io -density $design(place_density)

source flow/$level/pins.tcl

foreach port {HI LO} {
  repair_tie_fanout -separation 5 $kit(tie_cell)/$port
}

if {[info exists design(fanout_buffer)]} {
  source flow/lib/fanout.tcl
  split_fanout $design(fanout_limit) 150 $design(fanout_buffer)
}

global_placement -timing_driven -routability_driven -density $design(place_density)

foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100 && ![$blockage isSystemReserved]} {
    odb::dbBlockage_destroy $blockage
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/lib/scan_stitch.tcl
check_constraints

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_2

# Listed macro pins get a buffer of their own, placed on the pin and
# legalized just outside the macro's halo. The macro's nets are then short
# stubs that later repair leaves alone.
if {[info exists design(buffered_pins)]} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pin [get_pins $design(buffered_pins)] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
    set name [regsub -all {[^A-Za-z0-9_]} [get_full_name $pin] _]_buffer
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell $design(pin_buffer) -net $net \
        -location $location -buffer_name $name -net_name $name
    } else {
      insert_buffer -buffer_cell $design(pin_buffer) -net $net -load_pins [get_full_name $pin] \
        -location $location -buffer_name $name -net_name $name
    }
  }
}

repair_design -max_wire_length $design(max_wire_length)
repair_timing -setup -setup_margin $kit(margin,place) -repair_tns 100

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
foreach net {vccd1 vssd1} {
  check_power_grid -net $net
}

estimate_parasitics -placement
stage_reports place
write_db $build/3_place.odb
write_def $build/3_place.def
