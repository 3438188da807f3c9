# ==============================================================================
# pins.tcl
# Pin positions of the top, set by the partitions and the notch
# ==============================================================================

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# Pins sit on the routing tracks of their layer
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc place_edge_pin {name layer x y size} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

set vertical   $design(pin_layer_vertical)
set horizontal $design(pin_layer_horizontal)
set vertical_size   {0.28 1.00}
set horizontal_size {1.00 0.30}
lassign [lindex [lsearch -index 0 -inline -all $kit(tracks) $vertical] 0] - x_offset x_pitch
lassign [lindex [lsearch -index 0 -inline -all $kit(tracks) $horizontal] 0] - - - y_offset y_pitch

# ------------------------------------------------------------------------------
# Columns, north edge
# ------------------------------------------------------------------------------

# Each column pin stands straight above the matching partition pin, so the
# record enters through one port buffer and a short met2 run.
set north_y [expr {$design(height) - [lindex $vertical_size 1] / 2}]
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $design(group_master)} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> index
  set inst_x [expr {[lindex [$inst getLocation] 0] / double($unit)}]
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {![string match col_* $pin]} {
      continue
    }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set x [expr {$inst_x + ([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    place_edge_pin [regsub {^col_} $pin "col${index}_"] $vertical $x $north_y $vertical_size
    incr placed
  }
}

# The window strobe leaves through the gap between the two middle partitions
set west_group [expr {$design(group_count) / 2 - 1}]
lassign $design(group_origin) group_x group_y
set group_width [expr {[[[ord::get_db] findMaster $design(group_master)] getWidth] / double($unit)}]
set gap_x [expr {$group_x + $west_group * $design(group_pitch) + ($group_width + $design(group_pitch)) / 2}]
place_edge_pin col_window_start $vertical [on_track $gap_x $x_offset $x_pitch] $north_y $vertical_size
incr placed

# ------------------------------------------------------------------------------
# Clocks, test and register port, west edge
# ------------------------------------------------------------------------------

# Partition 0 covers the west edge above the channel, so every west pin is at
# or below the channel: clocks, resets and test controls across the channel,
# scan ports beneath it, then the AXI4-Lite channels in the south part.
proc west_column {names top pitch} {
  global horizontal horizontal_size y_offset y_pitch placed
  set y $top
  foreach name $names {
    place_edge_pin $name $horizontal [expr {[lindex $horizontal_size 0] / 2}] [on_track $y $y_offset $y_pitch] $horizontal_size
    set y [expr {$y - $pitch}]
    incr placed
  }
  return $y
}

proc ports_by_bit {pattern} {
  return [lsort -dictionary -decreasing [lmap port [get_ports $pattern] {get_full_name $port}]]
}

lassign $design(channel) channel_bottom channel_top
set controls {test_mode scan_en clk_core rst_core_n clk_reg rst_reg_n}
west_column $controls [expr {($channel_bottom + $channel_top) / 2 + 2.5 * 5.44}] 5.44

set scan [concat [lreverse [ports_by_bit scan_in*]] [lreverse [ports_by_bit scan_out*]]]
set next_y [west_column $scan [expr {$channel_bottom - 10.0}] $design(pin_pitch_west)]

set axi {}
foreach channel {aw w b ar r} {
  foreach signal {valid ready} {
    lappend axi axi_${channel}${signal}
  }
  foreach port [ports_by_bit axi_${channel}*] {
    if {$port ni $axi} {
      lappend axi $port
    }
  }
}
set axi_top   [expr {$next_y - 10.0}]
set axi_pitch [expr {floor(($axi_top - 20.0) / ([llength $axi] - 1) / $y_pitch) * $y_pitch}]
west_column $axi $axi_top $axi_pitch

# ------------------------------------------------------------------------------
# Hit link, notch top edge
# ------------------------------------------------------------------------------

# The link faces south over the notch, in the serializer's order. The pins
# start just inside the notch's west end, under the link registers.
lassign $design(notch) notch_x1 notch_y1 notch_x2 notch_y2
set link [concat hit_valid hit_ready [ports_by_bit hit_data*]]
set x [on_track [expr {$notch_x1 + 20.0}] $x_offset $x_pitch]
set link_y [expr {$notch_y2 + [lindex $vertical_size 1] / 2}]
foreach name $link {
  place_edge_pin $name $vertical $x $link_y $vertical_size
  set x [expr {$x + 10 * $x_pitch}]
  incr placed
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: [lrange $unplaced 0 9]"
}
puts "pins: $placed placed"
