# ==============================================================================
# pdn.tcl
# Power grid of column_group
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net vccd1 -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -pin_pattern {^VPB$}
add_global_connection -net vccd1 -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -pin_pattern {^VNB$}
add_global_connection -net vssd1 -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -power vccd1 -ground vssd1

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The met5 straps carry the whole row's current: eight partitions of
# 13.47 mW each (run cg-r17), 60 mA per net, fed only from the block's west
# and east edges 4,070 um apart. Under a uniform load fed from both ends the
# drop at the middle is I R / 8. Holding it to 0.75% of 1.8 V (13.5 mV), half
# the level's share of the static drop, leaves the other half to the top's
# own grid; with met5 at 0.0285 ohm/sq that needs
# W >= 60 mA * 0.0285 * 4070 um / (8 * 13.5 mV), about 64 um of met5 per net.
# Seven 9 um straps and the 1.74 um bank strap pair give 66.5 um per net.

define_pdn_grid -name core -voltage_domains Core -pins {met5}

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 40.0 -offset 10.0

# Strap offsets count to the strap's centre line from the core's lower edge
set core_y [expr {[[[ord::get_db_block] getCoreArea] yMin] / 1000.0}]
foreach height {16 46 100 160 280 400 510} {
  add_pdn_stripe -grid core -layer met5 -width 9.0 -spacing 2.0 -pitch 600.0 -number_of_straps 1 \
    -offset [expr {$height + 4.5 - $core_y}] -starts_with POWER -extend_to_boundary
}

# ------------------------------------------------------------------------------
# Bank straps
# ------------------------------------------------------------------------------

# The bank's met4 ring has obstructed ends and turned it runs east to west, so
# it is reached only by via4 from met5 laid exactly over its segments.
set ring {}
foreach net {vccd1 vssd1} {
  foreach pair [[$bank findITerm $net] getGeometries] {
    lassign $pair layer rect
    if {[$layer getName] eq "met4" && [$rect dx] > [$rect dy]} {
      lappend ring [list $net [expr {[$rect yMin] / 1000.0}] [expr {[$rect yMax] / 1000.0}]]
    }
  }
}
if {[llength $ring] != 4} {
  error "expected four horizontal met4 ring segments on the bank, found [llength $ring]"
}
# Segments pair up by face (south pair, north pair), each pair laid as one
# two-net strap set starting with the lower segment's net.
set ring [lsort -real -index 1 $ring]
foreach {lower upper} $ring {
  lassign $lower net y_min y_max
  lassign $upper - upper_min upper_max
  set width [expr {$y_max - $y_min}]
  if {abs(($upper_max - $upper_min) - $width) > 0.001} {
    error "ring segments at y $y_min and $upper_min differ in width"
  }
  add_pdn_stripe -grid core -layer met5 -width $width -spacing [expr {$upper_min - $y_max}] -pitch 600.0 \
    -number_of_straps 1 -offset [expr {$y_min + $width / 2 - $core_y}] \
    -starts_with [expr {$net eq "vssd1" ? "GROUND" : "POWER"}] -extend_to_boundary
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
# Bank grid
# ------------------------------------------------------------------------------

define_pdn_grid -name bank -macro -instances [$bank getName] -halo $design(macro_halo) -grid_over_boundary
add_pdn_connect -grid bank -layers {met4 met5}

pdngen

# Each ring segment must now lie under a met5 strap of its own net
foreach segment $ring {
  lassign $segment net y_min y_max
  set covered 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"
          && abs([$box yMin] / 1000.0 - $y_min) < 0.001 && abs([$box yMax] / 1000.0 - $y_max) < 0.001} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    error "no met5 strap of $net lies exactly over the bank ring at y $y_min to $y_max"
  }
}
