# ==============================================================================
# clock_slew.tcl
# Register clock slew at tt, read and repaired in every post-route repair round
# ==============================================================================

# Sign-off holds register clock pins to 150 ps at tt, which the SDC's slew
# limit does not show. A pin at 140 ps or more counts as a miss of the round
# (flow/lib/repair_round.tcl), and the stage goes on with rounds while one is
# left. The driver of such a pin takes the next size of its kind (run pp-r6c:
# a buf_8 repeater on the partition 5 trunk with 14 merge registers, 174 ps).
# A buffer at its largest size gets a copy of itself on the same input net,
# which takes the half of the loads away from it, so that both halves keep
# the same depth in the tree. In run pp-r8 this rule ran only in the first
# round and stopped at the largest size: 13 register clock pins ended at 152
# to 168 ps, on merge stage clock nets driven by clkbuf_16 or buf_12 whose 6
# to 15 registers spread over up to 270 x 131 um, where the wire's resistance
# and not the driver sets the slew. The worst of them had been moved onto a
# repeater's net by the port-skew change of the same round and was read
# there before that net was routed again (140 ps, 168 ps once routed).

set register_clock_slew_limit 0.14
set register_clock_corner [lsearch -inline -glob $kit(corners) tt_*]
if {$register_clock_corner eq ""} {
  error "clock_slew: no tt corner in the kit's corners $kit(corners)"
}

# Register clock pins at or over the limit at tt, as pairs of pin and slew
proc register_clock_slew_misses {} {
  global register_clock_slew_limit register_clock_corner
  set misses {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    # slew_max is the worst corner's, which is never under the tt one
    if {[sta::time_sta_ui [get_property $pin slew_max]] < $register_clock_slew_limit} {
      continue
    }
    with_output_to_variable line "report_slews -corner $register_clock_corner -digits 4 $pin"
    if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $line -> rise fall]} {
      error "clock_slew: no tt slew read for [get_full_name $pin]: $line"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew >= $register_clock_slew_limit} {
      lappend misses [list [get_full_name $pin] $slew]
    }
  }
  return $misses
}

# A name not yet in use for a copy of an instance or net
proc copy_name {base kind} {
  set block [ord::get_db_block]
  set name ${base}_copy
  for {set count 2} {[$block find$kind $name] ne "NULL"} {incr count} {
    set name ${base}_copy$count
  }
  return $name
}

# Copies the buffer that drives a clock net onto the same input net and moves
# the half of the net's loads farthest from it to the copy, placed at their
# centre. Returns the nets whose connections changed.
proc copy_clock_driver {net} {
  set block  [ord::get_db_block]
  set buffer [[$net getFirstOutput] getInst]
  lassign [$buffer getLocation] bx by
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y [expr {abs($x - $bx) + abs($y - $by)}]]
    }
  }
  set far [lrange [lsort -integer -index 3 $loads] [expr {[llength $loads] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] [copy_name [$buffer getName] Inst]]
  set copy_net [odb::dbNet_create $block [copy_name [$net getName] Net]]
  $copy_net setSigType CLOCK
  set input [[$buffer findITerm A] getNet]
  [$copy findITerm A] connect $input
  [$copy findITerm X] connect $copy_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  foreach changed [list $net $input] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  puts "clock_slew: [$net getName], [llength $far] of [llength $loads] loads moved to [$copy getName]"
  return [list $net $input $copy_net]
}

# Next size of a driver's kind that the kit allows, or NULL
proc next_clock_size {inst} {
  global kit
  if {![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family strength]} {
    return NULL
  }
  foreach size {4 6 8 12 16} {
    if {$size > $strength && "$family$size" ni $kit(dont_use)} {
      set master [[ord::get_db] findMaster $family$size]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return NULL
}

# Repairs the misses that register_clock_slew_misses found, once per net and
# not on a net listed in skip. Returns the nets whose connections changed and
# the counts of sized and copied drivers.
proc repair_register_clock_slew {misses skip} {
  set changed {}
  set sized 0
  set copied 0
  set done $skip
  foreach miss $misses {
    lassign $miss name slew
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {$net eq "NULL" || [lsearch -exact $done $net] >= 0} {
      continue
    }
    lappend done $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      puts [format "clock_slew: %s at %.4f ns, driven by block %s, left" $name $slew [$inst getName]]
      continue
    }
    set bigger [next_clock_size $inst]
    if {$bigger ne "NULL"} {
      $inst swapMaster $bigger
      puts [format "clock_slew: %s at %.4f ns, %s sized to %s" $name $slew [$inst getName] [$bigger getName]]
      incr sized
      continue
    }
    # Only a buffer is copied: a copied clock gate would be a second latch
    if {![string match {*buf_*} [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
      puts [format "clock_slew: %s at %.4f ns, its driver %s (%s) at its largest size and not a buffer, left" \
        $name $slew [$inst getName] [[$inst getMaster] getName]]
      continue
    }
    puts [format "clock_slew: %s at %.4f ns, its driver %s (%s) at its largest size" \
      $name $slew [$inst getName] [[$inst getMaster] getName]]
    set nets [copy_clock_driver $net]
    lappend changed {*}$nets
    lappend done {*}$nets
    incr copied
  }
  return [list $changed $sized $copied]
}
