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

# Met4 pins on the turned faces
set box [$bank getBBox]
set face_pins [dict create west {} east {}]
foreach iterm [$bank getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [$iterm getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] ne "met4"} {
      continue
    }
    set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
    if {[$rect xMin] == [$box xMin]} {
      dict lappend face_pins west $centre
    } elseif {[$rect xMax] == [$box xMax]} {
      dict lappend face_pins east $centre
    }
  }
}

# Turned, the bank's met4 pins lie across met4's direction, and no met4 track
# puts a whole wire inside them (NS Metal). Each pin is instead reached by a
# via3 at its centre, which must lie on a met3 track. The pins sit on the met3
# pitch, so the bank is raised by less than one pitch to bring them all on.
foreach track $kit(tracks) {
  lassign $track layer x_offset x_pitch y_offset y_pitch
  if {$layer eq "met3"} {
    set met3_offset [expr {round($y_offset * $unit)}]
    set met3_pitch  [expr {round($y_pitch * $unit)}]
  }
}
set centres [concat [dict get $face_pins west] [dict get $face_pins east]]
set rise [expr {($met3_offset - [lindex $centres 0]) % $met3_pitch}]
foreach centre $centres {
  if {($centre + $rise - $met3_offset) % $met3_pitch != 0} {
    error "bank pin centre at [expr {$centre / double($unit)}] um is off the met3 pitch"
  }
}
$bank setLocation [expr {round($bank_x * $unit)}] [expr {round($bank_y * $unit) + $rise}]
$bank setPlacementStatus FIRM
set box [$bank getBBox]
puts [format "history bank %s: dout1 on master edge %s, placed %s at %.3f %.3f, %d face pins on met3 tracks" \
  [$bank getName] $read_edge $orientation [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
  [llength $centres]]

# Cells stay out of a routing halo on every side of the bank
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

# A met4 wire that runs along a face and lands on a pin from the north or
# south overlaps it by less than the minimum width. Met4 is fenced along both
# faces, from the bank's obstruction to 0.9 um outside the edge, with a 1 um
# corridor at each pin, so a pin is left only by its via3 or by a short met4
# stub straight out of the face.
set met4 [$tech findLayer met4]
set fence_reach [expr {round(0.9 * $unit)}]
set corridor    [expr {round(0.5 * $unit)}]
foreach side {west east} {
  if {$side eq "west"} {
    set fence_left  [expr {[$box xMin] - $fence_reach}]
    set fence_right [expr {[$box xMin] + $pin_clearance}]
  } else {
    set fence_left  [expr {[$box xMax] - $pin_clearance}]
    set fence_right [expr {[$box xMax] + $fence_reach}]
  }
  set fence_bottom [expr {[$box yMin] + $ring_clearance}]
  foreach centre [lsort -integer [dict get $face_pins $side]] {
    set centre [expr {$centre + $rise}]
    if {$centre - $corridor > $fence_bottom} {
      odb::dbObstruction_create $block $met4 $fence_left $fence_bottom $fence_right [expr {$centre - $corridor}]
    }
    set fence_bottom [expr {$centre + $corridor}]
  }
  odb::dbObstruction_create $block $met4 $fence_left $fence_bottom $fence_right [expr {[$box yMax] - $ring_clearance}]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source flow/$level/pins.tcl
