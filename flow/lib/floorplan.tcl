# ==============================================================================
# floorplan.tcl
# Outline, macros, pins, taps, scan flops and grid
# ==============================================================================

source flow/lib/common.tcl

read_physical
read_timing $optimize_corners
read_verilog $build/1_synth.v
link_design $design(top)
set_dont_use $kit(dont_use)
derate_macros
read_constraints $::env(SDC)

# Open SCD pins are unconstrained until the chains are stitched, so the
# netlist is checked here, ahead of the swap
check_constraints

# ------------------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------------------

initialize_floorplan -die_area $design(die) -core_area $design(core) -site $kit(site)

foreach track $kit(tracks) {
  lassign $track layer x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# ------------------------------------------------------------------------------
# Macros and pins
# ------------------------------------------------------------------------------

source flow/$level/floorplan.tcl

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance 14 -tapcell_master $kit(tap_cell) -endcap_master $kit(endcap_cell) \
  -halo_width_x [lindex $design(macro_halo) 0] -halo_width_y [lindex $design(macro_halo) 1]

# tapcell leaves rows shorter than its pattern without a tap, such as the
# channel beside a macro. Each such row gets one tap at its middle.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $kit(tap_cell)]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
      }
    }
  }
  if {$covered} {
    continue
  }
  set site [[$row getSite] getWidth]
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_[incr added]"]
  $tap setOrient [$row getOrient]
  $tap setLocation [expr {[$box xMin] + ([$box dx] / 2 / $site) * $site}] [$box yMin]
  $tap setPlacementStatus LOCKED
}
puts "taps added to short rows: $added"

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source flow/lib/scan_replace.tcl

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source flow/$level/pdn.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Macros inside the die, on the manufacturing grid and clear of each other
set block [ord::get_db_block]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set die   [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro [$inst getName] lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    error "macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

foreach net {vccd1 vssd1} {
  check_power_grid -net $net
}

write_db $build/2_floorplan.odb
