# ==============================================================================
# pdn.tcl
# Power grid of the pixel_periphery top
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

set block        [ord::get_db_block]
set unit         [$block getDbUnitsPerMicron]
set core_y       [expr {[[$block getCoreArea] yMin] / double($unit)}]
set group_master [[ord::get_db] findMaster $design(group_master)]
lassign $design(group_origin) group_x group_y
lassign $design(channel) channel_bottom channel_top

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains Core -pins {met5}

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# The met4 pitch is the partition pitch over 11.5, so a strap of alternate
# nets runs up the middle of every gap between partitions. Those straps tie
# the row straps below to the channel and the strip.
set group_width [expr {[$group_master getWidth] / double($unit)}]
set core_x      [expr {[[$block getCoreArea] xMin] / double($unit)}]
set met4_pitch  [expr {$design(group_pitch) / 11.5}]
set first_gap   [expr {$group_x + ($group_width + $design(group_pitch)) / 2}]
set met4_offset [expr {fmod($first_gap - $met4_pitch / 2, $met4_pitch)}]
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $met4_pitch -offset [expr {$met4_offset - $core_x}]

# One pair over the port buffer strip above the partitions
set strip_middle [expr {($group_y + [$group_master getHeight] / double($unit) + $design(height)) / 2}]
foreach net {vccd1 vssd1} offset {-2.5 2.5} {
  add_pdn_stripe -grid core -layer met5 -nets $net -width 1.6 -pitch $design(height) \
    -number_of_straps 1 -offset [expr {$strip_middle + $offset - $core_y}] -extend_to_boundary
}

# The south part is fed from the west edge only, since the notch takes its
# east end, and the pairs in the channel run the full width. A strap fed from
# one end drops four times as much at its far end as one of the same width
# fed from both, so these straps are 12 um wide, which holds the top's own
# drop within its share. The first pair starts 10 um up, so that no pair
# straddles the notch's top edge.
set south_pitch 60.0
set south_first 10.0
set south_width 12.0
set south_count [expr {int(($channel_top - $south_first) / $south_pitch) + 1}]
add_pdn_stripe -grid core -layer met5 -width $south_width -spacing 2.0 -pitch $south_pitch \
  -number_of_straps $south_count -offset [expr {$south_first + $south_width / 2 - $core_y}] -starts_with POWER \
  -extend_to_boundary

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
# Output buffer
# ------------------------------------------------------------------------------

# Its vccd1 and vssd1 rings stand upright on met4 at both short sides, so the
# horizontal met5 straps above reach them by via4.
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $design(buffer_master)} {
    lappend buffers [$inst getName]
  }
}
define_pdn_grid -name buffer -macro -instances $buffers -halo $design(buffer_halo) -grid_over_boundary
add_pdn_connect -grid buffer -layers {met4 met5}

pdngen

# ------------------------------------------------------------------------------
# North band
# ------------------------------------------------------------------------------

# The partitions' supply pins are full-width met5 straps, and they carry the
# whole row's current between the west and east edges. The top continues
# every one of them at the same height and width through the gaps and out to
# both edges, where the chip's ring feeds them. pdngen drops a strap that
# crosses a block's obstruction, so the pieces are drawn directly, each
# abutting the partition pins on either side.
set met5 [[ord::get_db_tech] findLayer met5]
set row_straps {}
foreach mterm [$group_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $met5 && [$box getDX] == [$group_master getWidth]} {
        lappend row_straps [list [$mterm getName] [$box yMin] [$box yMax]]
      }
    }
  }
}
if {![llength $row_straps]} {
  error "$design(group_master) has no full-width met5 supply straps"
}

# Free spans along the band: west edge, the gaps, east edge
set spans {}
set x [[$block getDieArea] xMin]
set group_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $design(group_master)} {
    lappend group_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
foreach box [lsort -integer -index 0 $group_boxes] {
  lassign $box x_min x_max
  if {$x_min > $x} {
    lappend spans [list $x $x_min]
  }
  set x $x_max
}
set die_x_max [[$block getDieArea] xMax]
if {$die_x_max > $x} {
  lappend spans [list $x $die_x_max]
}

# met4 straps that pass through the gaps, by net
set met4 [[ord::get_db_tech] findLayer met4]
set gap_straps {}
foreach net {vccd1 vssd1} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met4} {
        continue
      }
      foreach span [lrange $spans 1 end-1] {
        lassign $span x_min x_max
        if {[$box xMin] >= $x_min && [$box xMax] <= $x_max} {
          lappend gap_straps [list $net [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
}

set band_y [expr {round($group_y * $unit)}]
set row_width [dict create vccd1 0 vssd1 0]
set via4      [[ord::get_db_tech] findVia M4M5_PR]
set via_count 0
foreach strap $row_straps {
  lassign $strap net y_min y_max
  set y_min [expr {$band_y + $y_min}]
  set y_max [expr {$band_y + $y_max}]
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach span $spans {
    lassign $span x_min x_max
    odb::dbSBox_create $swire $met5 $x_min $y_min $x_max $y_max STRIPE
    if {$x_min == [[$block getDieArea] xMin] || $x_max == $die_x_max} {
      set bpin [odb::dbBPin_create [$block findBTerm $net]]
      odb::dbBox_create $bpin $met5 $x_min $y_min $x_max $y_max
      $bpin setPlacementStatus FIRM
    }
  }
  dict incr row_width $net [expr {$y_max - $y_min}]

  # via4 pairs, or one on a narrow strap, where a gap strap of the net crosses
  set via_pitch [expr {round(1.6 * $unit)}]
  set count [expr {$y_max - $y_min >= 2 * $via_pitch ? 2 : 1}]
  foreach gap_strap $gap_straps {
    lassign $gap_strap strap_net x_min x_max strap_y_min strap_y_max
    if {$strap_net ne $net || $strap_y_min > $y_min || $strap_y_max < $y_max} {
      continue
    }
    set x [expr {($x_min + $x_max) / 2}]
    set y [expr {($y_min + $y_max) / 2 - ($count - 1) * $via_pitch / 2}]
    for {set cut 0} {$cut < $count} {incr cut} {
      odb::dbSBox_create $swire $via4 $x [expr {$y + $cut * $via_pitch}] STRIPE
    }
    incr via_count $count
  }
}
puts [format "row straps: %d in %d spans, %d gap straps, %d vias, met5 width vccd1 %.2f um, vssd1 %.2f um" \
  [llength $row_straps] [llength $spans] [llength $gap_straps] $via_count \
  [expr {[dict get $row_width vccd1] / double($unit)}] [expr {[dict get $row_width vssd1] / double($unit)}]]
