# ==============================================================================
# closing.tcl
# Closing rules of the pixel_periphery top (stage 5_closing)
# ==============================================================================

# Slew and capacitance misses that the repair rounds leave, at any corner, on
# the extracted wires, and the rules that mend them (closing_repair below).
source flow/pixel_periphery/clock_slew.tcl

# Largest buffer that the kit allows in the family of a cell's library, or NULL
proc largest_buffer {inst} {
  global kit
  if {![regexp {^(.*__)} [[$inst getMaster] getName] -> prefix]} {
    set prefix sky130_fd_sc_hd__
  }
  foreach size {16 12 8 6 4 2} {
    set name ${prefix}buf_$size
    if {$name ni $kit(dont_use)} {
      set master [[ord::get_db] findMaster $name]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return NULL
}

# Buffer put at a block's output pin: buf_4, whose input adds little to the
# pin's load, or the largest allowed where the kit does not allow it
proc block_buffer {} {
  global kit
  set name sky130_fd_sc_hd__buf_4
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL" && $name ni $kit(dont_use)} {
    return $master
  }
  foreach size {16 12 8 6 2} {
    set name sky130_fd_sc_hd__buf_$size
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL" && $name ni $kit(dont_use)} {
      return $master
    }
  }
  return NULL
}

# Splits a signal net whose driver cannot grow. The half of the net's loads
# farthest from the driver move to a new net, driven by a new buffer placed
# at their centre. A buffer driver is copied onto its own input net, so that
# both halves keep the same depth; any other driver, or a buffer with one
# load, drives the new buffer (the largest that the kit allows) itself, which
# then sits halfway between the driver and a single far load. A block's
# output pin drives a new buffer (block_buffer) placed at the pin, which
# takes all the loads, once per net: where the rows beside the block are
# full, legalization can move that buffer far from the pin (beside the
# partition's SRAM), and a net whose miss is left after it stops the stage.
# Top-level ports stay on the net. Returns the nets whose connections changed: the
# net, the new net and, for a copy, the buffer's input net.
proc split_signal_net {net} {
  set block  [ord::get_db_block]
  set driver [$net getFirstOutput]
  set inst   [$driver getInst]
  set master [$inst getMaster]
  set at_block [$master isBlock]
  lassign [$driver getAvgXY] found bx by
  if {!$found} {
    lassign [$inst getLocation] bx by
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm $x $y [expr {abs($x - $bx) + abs($y - $by)}]]
    }
  }
  if {![llength $loads]} {
    error "closing: [$net getName] (driver [$inst getName], [$master getName]) has no load and no closing rule"
  }
  set far [lrange [lsort -integer -index 3 $loads] [expr {[llength $loads] / 2}] end]
  if {$at_block} {
    # Once per net: a buffer that this rule put at the pin is a load of it
    foreach load $loads {
      set name [[[lindex $load 0] getInst] getName]
      if {[string first "[$inst getName]_split_copy" $name] == 0} {
        error "closing: [$net getName] (driver [$inst getName], [$master getName]) has no closing rule left: its driver is a block, and the buffer at its pin ($name) did not mend it"
      }
    }
    set far $loads
  }
  set copy [expr {!$at_block && [string match *buf_* [$master getName]]
                  && [$inst findITerm A] ne "NULL" && [llength $loads] > 1}]
  if {$copy} {
    set new_master $master
    set input [[$inst findITerm A] getNet]
  } else {
    set new_master [expr {$at_block ? [block_buffer] : [largest_buffer $inst]}]
    if {$new_master eq "NULL"} {
      error "closing: [$net getName] (driver [$inst getName], [$master getName]) has no closing rule: no buffer allowed"
    }
    set input $net
  }
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set x [expr {$sum_x / [llength $far]}]
  set y [expr {$sum_y / [llength $far]}]
  if {$at_block} {
    set x $bx
    set y $by
  } elseif {[llength $loads] == 1} {
    set x [expr {($bx + $x) / 2}]
    set y [expr {($by + $y) / 2}]
  }
  set base [expr {$copy ? [$inst getName] : "[$inst getName]_split"}]
  set buffer [odb::dbInst_create $block $new_master [copy_name $base Inst]]
  set new_net [odb::dbNet_create $block [copy_name [$net getName] Net]]
  $new_net setSigType [$net getSigType]
  set buffer_in  {}
  set buffer_out {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      lappend buffer_in $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend buffer_out $iterm
    }
  }
  if {[llength $buffer_in] != 1 || [llength $buffer_out] != 1} {
    error "closing: [$new_master getName] is not a buffer with one input and one output"
  }
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  [lindex $buffer_in 0] connect $input
  [lindex $buffer_out 0] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach changed [list $net $input] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  puts [format "closing: %s (driver %s, %s), %d of %d loads moved to %s (%s)%s" \
    [$net getName] [$inst getName] [$master getName] [llength $far] [llength $loads] \
    [$buffer getName] [$new_master getName] [expr {$copy ? ", a copy of the driver" : ""}]]
  if {$input eq $net} {
    return [list $net $new_net]
  }
  return [list $net $new_net $input]
}

# Pins over a limit, as a list of pin names
proc closing_misses {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set misses {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name] && [lsearch -exact $misses $name] < 0} {
      lappend misses $name
    }
  }
  return $misses
}

# A clock net driven by a buffer is split between the buffer and a copy of it
# on the same input net, which takes the half of the loads away from the
# buffer (copy_clock_driver, flow/pixel_periphery/clock_slew.tcl), so that
# both halves keep the same depth in the tree: on a long net the wire, not
# the driver, sets the slew. A split lengthens the input net, which the next
# round reads again. A clock net driven by a clock gate takes the gate's
# next size (next_clock_size). The driver of a signal net takes its next
# size, and a net whose driver is a block or at the largest size that the
# kit allows is split (split_signal_net); a miss at a top-level port is read
# to the port's net. Any other miss, a net driven by an input port among
# them, has no rule here and stops the stage.
# Returns the nets whose wires must go.
proc closing_repair {misses} {
  # Every miss is read to its net before any net changes, since a split
  # moves loads to a new net
  set nets {}
  foreach name $misses {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet $name]
    }
    if {[llength $pin] == 1} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      # A top-level port over a limit names its net
      set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $port] != 1} {
        set port [get_ports -quiet $name]
      }
      if {[llength $port] != 1} {
        error "closing: pin $name not found"
      }
      set net [[sta::sta_to_db_port $port] getNet]
    }
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  set changed {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "closing: [$net getName] has no closing rule: no cell drives it (an input port or an undriven net)"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$net getSigType] ne "CLOCK"} {
      # A signal net's driver takes its next size, or the net is split
      set bigger [expr {[[$inst getMaster] isBlock] ? "NULL" : [next_clock_size $inst]}]
      if {$bigger eq "NULL"} {
        lappend changed {*}[split_signal_net $net]
        continue
      }
      $inst swapMaster $bigger
      puts "closing: [$net getName], [$inst getName] sized to [$bigger getName]"
      lappend changed $net
      continue
    }
    if {[string match *buf_* $master] && [$inst findITerm A] ne "NULL"} {
      lappend changed {*}[copy_clock_driver $net]
      continue
    }
    set bigger [next_clock_size $inst]
    if {![string match *dlclkp_* $master] || $bigger eq "NULL"} {
      error "closing: [$net getName] (driver [$inst getName], $master) has no closing rule"
    }
    $inst swapMaster $bigger
    puts "closing: [$net getName], [$inst getName] sized to [$bigger getName]"
    lappend changed $net
  }
  return $changed
}
