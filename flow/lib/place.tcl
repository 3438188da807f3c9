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

# repair_timing can string rebuffer cells a micron apart along one net, each
# driving the next alone (44 of them on the pixel-state loop in trial cg-r7,
# 9 ns once legalized). Those cells are removed, and the paths are repaired
# again without buffering. remove_buffers with no name would strip every
# buffer, so it runs only on a found chain.
set rebuffer_chain {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
    lappend rebuffer_chain [$inst getName] [[lindex $loads 0] getName]
  }
}
set rebuffer_chain [lsort -unique $rebuffer_chain]
puts "rebuffer cells in chains: [llength $rebuffer_chain]"
if {[llength $rebuffer_chain]} {
  remove_buffers {*}$rebuffer_chain
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $kit(margin,place) -repair_tns 100 -sequence unbuffer,sizeup,swap,clone
}

# ------------------------------------------------------------------------------
# Cells over macros
# ------------------------------------------------------------------------------

# Repair buffers are put on Steiner trees that cross the bank, and the
# legalizer takes them to the nearest free row, which can be on the far side
# of the bank from their loads. In trial cg-r7 a reset buffer so placed left
# one net across the bank and 41 router markers on it. Each cell inside a
# macro's halo is moved out, loads first, to the edge whose distances to its
# drivers and loads, counted around the macro, have the least sum of squares.
# A net between opposite sides of the bank then gets its buffer halfway round,
# and no cell goes into a channel under a density limit, where the bank's pin
# buffers must fit. Cells on a macro pin are left to the legalizer, which puts
# them beside their pin.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
lassign $design(macro_halo) halo_x halo_y
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x * $unit}] [expr {[$box yMin] - $halo_y * $unit}] \
                           [expr {[$box xMax] + $halo_x * $unit}] [expr {[$box yMax] + $halo_y * $unit}]]
  }
}

proc keepout_at {x y} {
  global keepouts
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $keepout
    }
  }
  return {}
}

# Channels under a density limit are kept for their own logic
set limited {}
foreach limit $design(density_limits) {
  lassign $limit x1 y1 x2 y2
  lappend limited [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $unit)}}]
}

proc limited_at {x y} {
  global limited
  foreach box $limited {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $box
    }
  }
  return {}
}

# Manhattan distance between two points that goes around a box lying
# between them
proc around {ax ay bx by x1 y1 x2 y2} {
  set distance [expr {abs($ax - $bx) + abs($ay - $by)}]
  set across_x [expr {($ax <= $x1 && $bx >= $x2) || ($bx <= $x1 && $ax >= $x2)}]
  set across_y [expr {($ay <= $y1 && $by >= $y2) || ($by <= $y1 && $ay >= $y2)}]
  if {$across_x && $ay > $y1 && $ay < $y2 && $by > $y1 && $by < $y2} {
    set distance [expr {abs($ax - $bx) + min(2 * $y2 - $ay - $by, $ay + $by - 2 * $y1)}]
  } elseif {$across_y && $ax > $x1 && $ax < $x2 && $bx > $x1 && $bx < $x2} {
    set distance [expr {abs($ay - $by) + min(2 * $x2 - $ax - $bx, $ax + $bx - 2 * $x1)}]
  }
  return $distance
}

# A pin buffer stands on its macro pin until it is legalized beside it, so
# it counts at the nearest point of the halo's edge
proc outside {x y} {
  set keepout [keepout_at $x $y]
  if {![llength $keepout]} {
    return [list $x $y]
  }
  lassign $keepout x1 y1 x2 y2
  set edges [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                  [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
  return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set stranded {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![llength [keepout_at {*}[cell_centre $inst]]]} {
    continue
  }
  set on_macro 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          set on_macro 1
        }
      }
    }
  }
  if {!$on_macro} {
    lappend stranded $inst
  }
}
puts "cells inside a macro halo: [llength $stranded]"
set moving [dict create]
foreach inst $stranded {
  dict set moving [$inst getName] 1
}

# A cell waits while one of its loads is still to be moved, unless no cell
# moved in the last pass
set strict 1
while {[llength $stranded]} {
  set waiting {}
  foreach inst $stranded {
    set points {}
    set wait 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set drives [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || (!$drives && ![$other isOutputSignal])} {
          continue
        }
        if {[dict exists $moving [[$other getInst] getName]]} {
          if {$drives} {
            set wait $strict
          }
          continue
        }
        lappend points [outside {*}[cell_centre [$other getInst]]]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$wait || ![llength $points]} {
      lappend waiting $inst
      continue
    }
    lassign [keepout_at {*}[cell_centre $inst]] x1 y1 x2 y2
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set x [expr {min(max($x, $x1), $x2)}]
    set y [expr {min(max($y, $y1), $y2)}]
    set gap $unit
    set best {}
    foreach edge [list [list [expr {$x1 - $gap}] $y] [list [expr {$x2 + $gap}] $y] \
                       [list $x [expr {$y1 - $gap}]] [list $x [expr {$y2 + $gap}]]] {
      if {[llength [limited_at {*}$edge]]} {
        continue
      }
      set cost 0.0
      foreach point $points {
        set cost [expr {$cost + double([around {*}$edge {*}$point $x1 $y1 $x2 $y2]) ** 2}]
      }
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost {*}$edge]
      }
    }
    if {![llength $best]} {
      lappend waiting $inst
      continue
    }
    lassign $best cost x y
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    dict unset moving [$inst getName]
  }
  if {[llength $waiting] == [llength $stranded]} {
    if {!$strict} {
      break
    }
    set strict 0
  }
  set stranded $waiting
}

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
