# ==============================================================================
# split_signal_net.tcl
# Test of the top's closing rule for a signal net whose driver cannot grow
# ==============================================================================

# Reads a placed or routed database of the level in LEVEL (ODB) and applies
# the top's closing rules (flow/pixel_periphery/closing.tcl) to four nets,
# each named by a pin or port as a slew or capacitance miss would be:
#   buffer  a net driven by a buffer set to the largest size that the kit
#           allows: a copy of the buffer on the buffer's input net must take
#           the farther half of the loads;
#   flop    a net driven by a flop, split directly: a new buffer on the net
#           must take the farther half of the loads;
#   block   a net driven by a macro output, through the rule that reads
#           the miss: a new buffer at the macro's pin must take all the
#           loads, and a second miss on the net must stop the rule with
#           'did not mend it' and leave the net as it was;
#   port    a miss named by an output port whose driver can grow: the rule
#           must read it to the port's net and size the driver, and the
#           port must stay on the net.
# Prints one PASS or FAIL line per net and exits with 1 on any FAIL.
# BROKEN=1 puts one moved load back after each split, which must fail.
source flow/lib/common.tcl
load_stage $::env(ODB) $kit(corners)
source flow/pixel_periphery/closing.tcl

set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS  closing split: $text"
  } else {
    puts "FAIL  closing split: $text"
    incr failures
  }
}

if {[info exists ::env(BROKEN)] && $::env(BROKEN) eq "1"} {
  rename split_signal_net split_signal_net_kept
  # Splits, then puts one moved load back on the net
  proc split_signal_net {net} {
    set nets [split_signal_net_kept $net]
    set new_net [lindex $nets 1]
    foreach iterm [$new_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
    return $nets
  }
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] found lx ly
  return [expr {abs($lx - $x) + abs($ly - $y)}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The first signal net whose driver passes the filter and which has at least
# min_loads loads, all on placed cells
proc find_net {filter min_loads} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![apply [list inst $filter] [$driver getInst]]} {
      continue
    }
    set loads [loads_of $net]
    if {[llength $loads] >= $min_loads && [llength $loads] <= 12} {
      return $net
    }
  }
  return NULL
}

# Checks a split of net, whose loads were before, driven by driver at x y:
# one new buffer of master on input, whose output drives the farther half
# (with all=1, all the loads, from the driver's pin)
proc check_split {what net before x y master input {all 0}} {
  set block [ord::get_db_block]
  set moved_to {}
  foreach iterm [loads_of $input] {
    set inst [$iterm getInst]
    if {[regexp {_(copy|split_copy)\d*$} [$inst getName]] && [$inst getMaster] eq $master} {
      lappend moved_to $inst
    }
  }
  if {[llength $moved_to] != 1} {
    result 0 "$what: [llength $moved_to] new buffers of [$master getName] on [$input getName], 1 expected"
    return
  }
  set buffer [lindex $moved_to 0]
  set out_net {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  set kept  [loads_of $net]
  set moved [loads_of $out_net]
  if {$input eq $net} {
    set kept [lsearch -all -inline -not -exact $kept [$buffer findITerm A]]
  }
  set union [lsort [concat $kept $moved]]
  if {$union ne [lsort $before]} {
    result 0 "$what: loads after the split ([llength $kept] kept, [llength $moved] moved) are not the [llength $before] before it"
    return
  }
  set expected [expr {$all ? [llength $before] : [llength $before] - [llength $before] / 2}]
  if {[llength $moved] != $expected} {
    result 0 "$what: [llength $moved] of [llength $before] loads moved"
    return
  }
  set near [tcl::mathfunc::max 0 {*}[lmap iterm $kept {distance $iterm $x $y}]]
  set far  [tcl::mathfunc::min {*}[lmap iterm $moved {distance $iterm $x $y}]]
  if {[llength $kept] && $far < $near} {
    result 0 "$what: a moved load lies [expr {$far / 1000.0}] um from the driver, a kept one [expr {$near / 1000.0}] um"
    return
  }
  if {$all && [$buffer getLocation] ne [list $x $y]} {
    result 0 "$what: [$buffer getName] placed at [$buffer getLocation], not at the driver's pin ($x $y)"
    return
  }
  result 1 "$what: [$net getName], [llength $moved] of [llength $before] loads moved to [$buffer getName] ([$master getName]) on [$input getName]"
}

# Buffer at the largest size
set net [find_net {string match *__buf_* [[$inst getMaster] getName]} 4]
if {$net eq "NULL"} {
  result 0 "buffer: no net driven by a buffer with 4 to 12 loads"
} else {
  set inst [[$net getFirstOutput] getInst]
  set largest [largest_buffer $inst]
  $inst swapMaster $largest
  if {[next_clock_size $inst] ne "NULL"} {
    result 0 "buffer: [$largest getName] has a next size"
  }
  lassign [[$net getFirstOutput] getAvgXY] found x y
  set before [loads_of $net]
  set input [[$inst findITerm A] getNet]
  closing_repair [list [pin_name [lindex $before 0]]]
  check_split buffer $net $before $x $y $largest $input
}

# Flop
set net [find_net {string match *__*df* [[$inst getMaster] getName]} 3]
if {$net eq "NULL"} {
  result 0 "flop: no net driven by a flop with 3 to 12 loads"
} else {
  set inst [[$net getFirstOutput] getInst]
  lassign [[$net getFirstOutput] getAvgXY] found x y
  set before [loads_of $net]
  split_signal_net $net
  check_split flop $net $before $x $y [largest_buffer $inst] $net
}

# Macro output: a buffer at the pin takes all the loads, once
set net [find_net {[$inst getMaster] isBlock} 1]
if {$net eq "NULL"} {
  result 0 "block: no net driven by a macro with 1 to 12 loads"
} else {
  set inst [[$net getFirstOutput] getInst]
  lassign [[$net getFirstOutput] getAvgXY] found x y
  set before [loads_of $net]
  if {[catch {closing_repair [list [pin_name [lindex $before 0]]]} message]} {
    result 0 "block: [$net getName] stopped the rule with '$message'"
  } else {
    check_split block $net $before $x $y [block_buffer] $net 1
    set after [loads_of $net]
    if {![catch {closing_repair [list [pin_name [lindex $after 0]]]} message]} {
      result 0 "block: [$net getName] was split a second time"
    } elseif {![string match "*its driver is a block, and the buffer at its pin * did not mend it" $message]} {
      result 0 "block: [$net getName], second time, stopped the rule with '$message'"
    } elseif {[lsort [loads_of $net]] ne [lsort $after]} {
      result 0 "block: [$net getName] lost loads although the rule stopped"
    } else {
      result 1 "block: [$net getName], second time: $message"
    }
  }
}

# Output port: the miss names the port, which the rule reads to its net
set port_net NULL
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"
      && [$net getFirstOutput] ne "NULL" && ![[[[$net getFirstOutput] getInst] getMaster] isBlock]
      && [next_clock_size [[$net getFirstOutput] getInst]] ne "NULL"} {
    set port_net $net
    set port_name [$bterm getName]
    break
  }
}
if {$port_net eq "NULL"} {
  result 0 "port: no output port driven by a cell that can grow"
} else {
  set inst [[$port_net getFirstOutput] getInst]
  set master_before [[$inst getMaster] getName]
  set insts_before [llength [[ord::get_db_block] getInsts]]
  if {[catch {closing_repair [list $port_name]} message]} {
    result 0 "port: $port_name stopped the rule with '$message'"
  } elseif {[[$inst getMaster] getName] eq $master_before
            && [llength [[ord::get_db_block] getInsts]] == $insts_before} {
    result 0 "port: $port_name left its net as it was"
  } elseif {[llength [$port_net getBTerms]] != 1} {
    result 0 "port: $port_name left its net"
  } else {
    result 1 "port: $port_name read to [$port_net getName], driver [$inst getName] ($master_before, now [[$inst getMaster] getName])"
  }
}

exit [expr {$failures > 0}]
