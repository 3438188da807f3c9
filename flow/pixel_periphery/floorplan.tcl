# ==============================================================================
# floorplan.tcl
# Partitions, output buffer, keep-outs and pins of the top
# ==============================================================================

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Group g sits under its own column pins, group 0 west. All eight keep R0 so
# that their met5 supply straps meet at the same heights.
set groups {}
foreach inst [instances_of $design(group_master)] {
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    error "cannot tell the group of [$inst getName]"
  }
  lappend groups [list $index $inst]
}
if {[llength $groups] != $design(group_count)} {
  error "expected $design(group_count) $design(group_master), found [llength $groups]"
}

lassign $design(group_origin) group_x group_y
foreach entry [lsort -integer -index 0 $groups] {
  lassign $entry index inst
  $inst setOrient R0
  $inst setLocation [to_dbu [expr {$group_x + $index * $design(group_pitch)}]] [to_dbu $group_y]
  $inst setPlacementStatus FIRM
  set group_inst($index) $inst
}

set group_master [$group_inst(0) getMaster]
set group_width  [expr {[$group_master getWidth] / double($unit)}]
set group_height [expr {[$group_master getHeight] / double($unit)}]
lassign $design(channel) channel_bottom channel_top
if {abs($group_y - $channel_top) > 0.001} {
  error "partitions must stand on the channel's north edge ($channel_top um)"
}
if {$group_y + $group_height > $design(height) - 15.0} {
  error "partitions leave less than 15 um for the column port buffers"
}
puts [format "partitions: %d of %.2f x %.2f um at a pitch of %.2f um, gaps of %.2f um" \
  $design(group_count) $group_width $group_height $design(group_pitch) \
  [expr {$design(group_pitch) - $group_width}]]

# ------------------------------------------------------------------------------
# Output buffer
# ------------------------------------------------------------------------------

# Unturned, the buffer has met3 pins on both short sides and port 0 on its
# south edge, so it keeps a routing gap to the notch and to the die edge.
set buffer [instances_of $design(buffer_master)]
if {[llength $buffer] != 1} {
  error "expected one $design(buffer_master), found [llength $buffer]"
}
set buffer [lindex $buffer 0]
set buffer_width  [expr {[[$buffer getMaster] getWidth] / double($unit)}]
set buffer_height [expr {[[$buffer getMaster] getHeight] / double($unit)}]

lassign $design(notch) notch_x1 notch_y1 notch_x2 notch_y2
set buffer_x [expr {floor(($notch_x1 - $design(buffer_notch_gap) - $buffer_width) / 0.92) * 0.92}]
set buffer_y [expr {ceil($design(buffer_bottom_gap) / 2.72) * 2.72}]
$buffer setOrient R0
$buffer setLocation [to_dbu $buffer_x] [to_dbu $buffer_y]
$buffer setPlacementStatus FIRM
puts [format "output buffer %s at (%.2f, %.2f), %.2f um from the notch, %.2f um below the channel" \
  [$buffer getName] $buffer_x $buffer_y \
  [expr {$notch_x1 - $buffer_x - $buffer_width}] \
  [expr {$channel_bottom - $buffer_y - $buffer_height}]]

lassign $design(buffer_halo) halo_x halo_y
set halo [list \
  [expr {$buffer_x - $halo_x}] [expr {$buffer_y - $halo_y}] \
  [expr {$buffer_x + $buffer_width + $halo_x}] [expr {$buffer_y + $buffer_height + $halo_y}]]
create_blockage -region $halo

# The placement blockage does not outlive global placement, and tapcell cuts
# rows by the common macro halo only. Rows are therefore cut back to whole
# sites clear of the buffer's halo, so that taps, end caps and legalized
# cells all stay out of it.
lassign [lmap value $halo {to_dbu $value}] halo_x1 halo_y1 halo_x2 halo_y2
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $halo_y1 || [$box yMin] >= $halo_y2 || [$box xMax] <= $halo_x1 || [$box xMin] >= $halo_x2} {
    continue
  }
  set site   [$row getSite]
  set width  [$site getWidth]
  set name   [$row getName]
  set orient [$row getOrient]
  lassign [list [$box xMin] [$box yMin] [$box xMax]] row_x1 row_y row_x2
  odb::dbRow_destroy $row

  set west_sites [expr {($halo_x1 - $row_x1) / $width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $west_sites $width
  }
  set east_x [expr {$row_x1 + (($halo_x2 - $row_x1 + $width - 1) / $width) * $width}]
  set east_sites [expr {($row_x2 - $east_x) / $width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $width
  }
  incr cut
}
puts "output buffer halo: $cut rows cut"

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# The polygon outline keeps rows and straps out of the notch. The router also
# gets an obstruction on every layer, so that no signal cuts across it.
foreach layer {li1 met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [to_dbu $notch_x1] [to_dbu $notch_y1] [to_dbu $notch_x2] [to_dbu $notch_y2]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source flow/$level/pins.tcl
