# ==============================================================================
# closing.tcl
# Closing rules of the pixel_periphery top (stage 5_closing)
# ==============================================================================

# Slew and capacitance misses that the repair rounds left, at any corner, on
# the extracted wires. Run pp-r16 left four clock buffer inputs over the
# 0.5 ns slew limit at ss (worst 0.585 ns), all on one net: from a buf_12
# repeater (max_length74372) below the root buffer of one merge stage clock
# to four clkbuf_16 over 515 x 217 um. The repair rounds split a clock net
# only in the first round and only below a clkbuf_16; their sizing rule did
# not change this driver either, and that cause was not traced.
source flow/pixel_periphery/clock_slew.tcl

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
# next size (next_clock_size), and so does the driver of a signal net. Any
# other miss has no rule here and stops the stage.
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
    if {[llength $pin] != 1} {
      error "closing: pin $name not found"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  set changed {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "closing: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$net getSigType] ne "CLOCK"} {
      # A signal net's driver takes its next size
      set bigger [next_clock_size $inst]
      if {$bigger eq "NULL" || [[$inst getMaster] isBlock]} {
        error "closing: [$net getName] (driver [$inst getName], $master) has no closing rule"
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
