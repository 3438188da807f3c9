# ==============================================================================
# floorplan.tcl
# History bank and pins of column_group
# ==============================================================================

# ------------------------------------------------------------------------------
# History bank
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set bank {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $design(bank_master)} {
    lappend bank $inst
  }
}
if {[llength $bank] != 1} {
  error "expected one $design(bank_master), found [llength $bank]"
}
set bank [lindex $bank 0]

# The read port's data (dout1) must face west, next to the read register.
# Find the master edge that holds dout1 and turn that edge to the west.
set master [$bank getMaster]
set width  [$master getWidth]
set height [$master getHeight]
set pin_box [[lindex [[$master findMTerm {dout1[0]}] getMPins] 0] getBBox]
set edges [dict create \
  left   [$pin_box xMin] \
  right  [expr {$width - [$pin_box xMax]}] \
  bottom [$pin_box yMin] \
  top    [expr {$height - [$pin_box yMax]}]]
set read_edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
set orientation [dict get {left R0 right R180 top R90 bottom R270} $read_edge]

# place_macro sizes a turned macro unturned, so the bank is placed in odb
set unit [$block getDbUnitsPerMicron]
lassign $design(bank_origin) bank_x bank_y
$bank setOrient $orientation
$bank setLocation [expr {round($bank_x * $unit)}] [expr {round($bank_y * $unit)}]
$bank setPlacementStatus FIRM
puts "history bank [$bank getName]: dout1 on master edge $read_edge, placed $orientation at $design(bank_origin)"

# Cells stay out of a routing halo on every side of the bank
set box  [$bank getBBox]
lassign $design(macro_halo) halo_x halo_y
create_blockage -region [list \
  [expr {[$box xMin] / double($unit) - $halo_x}] [expr {[$box yMin] / double($unit) - $halo_y}] \
  [expr {[$box xMax] / double($unit) + $halo_x}] [expr {[$box yMax] / double($unit) + $halo_y}]]

# The bank's obstructions leave gaps on met3 and met4 that the router would
# use to cross it. Signal layers are blocked over the whole bank, clear of the
# pins along its edges and, on met4, clear of the supply ring under the met5
# straps.
set tech [ord::get_db_tech]
set pin_clearance  [expr {round(1.5 * $unit)}]
set ring_clearance [expr {round(8.0 * $unit)}]
foreach layer {met1 met2 met3 met4} {
  set inset_y [expr {$layer eq "met4" ? $ring_clearance : $pin_clearance}]
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {[$box xMin] + $pin_clearance}] [expr {[$box yMin] + $inset_y}] \
    [expr {[$box xMax] - $pin_clearance}] [expr {[$box yMax] - $inset_y}]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source flow/$level/pins.tcl
