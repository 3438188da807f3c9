# ==============================================================================
# eco.tcl
# Group mask ECO on the routed top
# ==============================================================================

# Sourced by the first repair round, inside its incremental global route. The
# changed cones come from cones.py, which compares the release synthesis with
# the patched one. Net references in that file are resolved here against the
# routed database.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
source $build/cones.tcl

set eco_report [open $build/reports/repair/eco.txt w]
set eco_nets {}

# ------------------------------------------------------------------------------
# Net references
# ------------------------------------------------------------------------------

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the database"
  }
  return $inst
}

proc eco_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A reused net is taken at its driver. Where repair has removed the driver,
# or for a clock, whose registers hang on leaf nets, it is taken at the
# nearest of its release loads.
proc eco_net {reference {near ""} {clock 0}} {
  global eco_nets
  set block [ord::get_db_block]
  set kind [lindex $reference 0]
  switch $kind {
    net {
      set name [lindex $reference 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend eco_nets $net
      }
      return $net
    }
    port {
      return [[$block findBTerm [lindex $reference 1]] getNet]
    }
    pin {
      return [[[eco_inst [lindex $reference 1]] findITerm [lindex $reference 2]] getNet]
    }
    sinks {
      lassign $reference kind driver loads
      lassign $driver inst_name pin_name
      set inst [$block findInst $inst_name]
      if {!$clock && $inst ne "NULL"} {
        return [[$inst findITerm $pin_name] getNet]
      }
      set best ""
      set best_distance 0
      foreach load $loads {
        lassign $load inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [string match *__diode* [[$inst getMaster] getName]]} {
          continue
        }
        set d [expr {$near eq "" ? 0 : [distance $near [eco_location $inst]]}]
        if {$best eq "" || $d < $best_distance} {
          set best [[$inst findITerm $pin_name] getNet]
          set best_distance $d
        }
      }
      if {$best eq ""} {
        error "eco: no load of $driver is left in the database"
      }
      return $best
    }
    default {
      error "eco: reference $reference"
    }
  }
}

# ------------------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------------------

# The mask registers are clocked by the register file's request gate. They
# are placed among that gate's registers, which keeps them on its leaf and
# keeps their write and read-back paths local. Only the mask bits run east.
set scan_map [dict create]
foreach pair $kit(scan_map) {
  dict set scan_map {*}$pair
}
set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master pins
  set scan_master [dict get $scan_map $master]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
  set clock_reference [lrange [lsearch -inline -index 0 $pins CLK] 1 end]
  set xs {}
  set ys {}
  foreach load [lindex $clock_reference 2] {
    set sibling [$block findInst [lindex $load 0]]
    if {$sibling ne "NULL"} {
      lassign [eco_location $sibling] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach pin $pins {
    set pin_name [lindex $pin 0]
    set net [eco_net [lrange $pin 1 end] [list $x $y] [expr {$pin_name eq "CLK"}]]
    [$inst findITerm $pin_name] connect $net
  }
  lappend new_flops $inst
  puts $eco_report [format "register %-28s %-26s at %.1f %.1f" $name $scan_master \
    [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
}

# ------------------------------------------------------------------------------
# Changed cones
# ------------------------------------------------------------------------------

set new_gates {}
foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect [eco_net [lrange $pin 1 end]]
  }
  lappend new_gates $inst
}

# Endpoints move to the new cones, and the nets they leave are swept below
set left_nets {}
foreach entry $eco_endpoints {
  lassign $entry inst_name pin_name
  set net [eco_net [lrange $entry 2 end]]
  if {$inst_name eq "port"} {
    set bterm [$block findBTerm $pin_name]
    lappend left_nets [[$bterm getNet] getName]
    $bterm disconnect
    $bterm connect $net
    continue
  }
  set iterm [[eco_inst $inst_name] findITerm $pin_name]
  lappend left_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
}

# ------------------------------------------------------------------------------
# Cells left without loads
# ------------------------------------------------------------------------------

# The release cells that the new cones leave without loads are found first,
# so that placement does not pull the new gates toward them. They are
# removed only after the new inputs have taken the nearest net of their
# signal, which keeps the release's buffer trees that still serve.
proc doomed_cells {net_names} {
  global new_gates
  set block [ord::get_db_block]
  set doomed [dict create]
  set pending [lsort -unique $net_names]
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$iterm isInputSignal] && ![string match *__diode* [[$inst getMaster] getName]]
                && ![dict exists $doomed [$inst getName]]} {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [dict exists $doomed [$driver getName]]} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || $driver in $new_gates} {
      continue
    }
    dict set doomed [$driver getName] 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [[$iterm getNet] getName]
      }
    }
  }
  return $doomed
}
set doomed [doomed_cells $left_nets]
puts $eco_report "release cells without loads before the new inputs settle: [dict size $doomed]"

# ------------------------------------------------------------------------------
# Placement by data flow
# ------------------------------------------------------------------------------

# A gate of a changed cone is placed at the centre of the pins it connects
# to, first those of release cells, then of gates already placed, and then
# three passes over all of them. The input pins of the new registers weigh
# four times, so the write multiplexers stay by the registers. The mask bits are left out of that pull:
# they are the only nets meant to cross the die, and they get repeaters.
proc placed {inst} {
  expr {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER}}
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [eco_location [$iterm getInst]]
  }
  list $x $y
}

set new_names [dict create]
foreach inst [concat $new_flops $new_gates] {
  dict set new_names [$inst getName] 1
}
set long_drivers [lmap inst $new_flops {$inst getName}]

proc neighbour_points {inst only_release} {
  global new_names long_drivers doomed new_flops
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK RESET}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getName] in $long_drivers} {
      continue
    }
    if {[$net getITermCount] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [string match *__diode* [[$neighbour getMaster] getName]]
          || [dict exists $doomed [$neighbour getName]]} {
        continue
      }
      if {$only_release && [dict exists $new_names [$neighbour getName]]} {
        continue
      }
      if {![placed $neighbour]} {
        continue
      }
      # A new register anchors the gates of its own input cone
      set weight [expr {$neighbour in $new_flops && [$other isInputSignal] ? 4 : 1}]
      for {set copy 0} {$copy < $weight} {incr copy} {
        lappend points [pin_point $other]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc centre {points} {
  list [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}] \
       [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]))}]
}

set unplaced $new_gates
set only_release 1
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set points [neighbour_points $inst $only_release]
    if {![llength $points]} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}[centre $points]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    if {!$only_release} {
      error "eco: [llength $waiting] gates have no placed neighbour"
    }
    set only_release 0
  }
  set unplaced $waiting
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_gates {
    set points [neighbour_points $inst 0]
    if {[llength $points]} {
      $inst setLocation {*}[centre $points]
    }
  }
}

# ------------------------------------------------------------------------------
# Nearest point of a signal
# ------------------------------------------------------------------------------

# Repair has buffered many release nets into trees. A new input is moved to
# the net of that tree nearest to it, which carries the same signal, so that
# no release driver takes a long new branch (the reset root and the turn
# register in the first trial, at 3.7 and 2.8 ns of slew).
proc buffer_cell {inst} {
  regexp {__(buf|clkbuf|dlygate4sd3|dlymetal6s2s)_\d+$} [[$inst getMaster] getName]
}

proc signal_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [buffer_cell $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $tree} {
          lappend tree $output
        }
      }
    }
  }
  return $tree
}

set moved_inputs 0
foreach inst [concat $new_flops $new_gates] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
        || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $new_names [[$driver getInst] getName]]} {
      continue
    }
    set here [eco_location $inst]
    set best $net
    set best_distance ""
    foreach candidate [signal_tree $net] {
      foreach other [$candidate getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set d [distance $here [pin_point $other]]
        if {$best_distance eq "" || $d < $best_distance} {
          set best $candidate
          set best_distance $d
        }
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_inputs
    }
  }
}
puts $eco_report "inputs moved to a nearer net of their signal: $moved_inputs"

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------

# The cells without loads are found again now that the new inputs have
# settled, and removed, with the nets they leave without a driver or a load
# and the antenna diodes on those nets.
set removed {}
set dead_nets $left_nets
dict for {name flag} [doomed_cells $left_nets] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dead_nets [[$iterm getNet] getName]
    }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
foreach name [lsort -unique $dead_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set diodes {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[string match *__diode* [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes [$iterm getInst]
    } else {
      incr others
    }
  }
  if {$others} {
    continue
  }
  foreach diode $diodes {
    lappend removed [list [$diode getName] [[$diode getMaster] getName]]
    odb::dbInst_destroy $diode
  }
  odb::dbNet_destroy $net
}
foreach entry $removed {
  puts $eco_report "removed $entry"
}

# ------------------------------------------------------------------------------
# Repeaters and drivers
# ------------------------------------------------------------------------------

# Loads beyond the level's longest wire from a new driver get a chain of
# buffers along an L, up from the driver and then along, the first one beside
# the driver and then one every repeater_step. A mask bit runs to its group's
# merge input, up to about 4 mm.
set repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6]
set repeater_step   [expr {round(0.9 * $design(max_wire_length) * $unit)}]
set repeaters 0

proc repeater_chain {net start loads} {
  global block unit repeater_master repeater_step repeaters eco_nets eco_report
  lassign [centre [lmap load $loads {pin_point $load}]] end_x end_y
  lassign $start x y
  set rise   [expr {abs($end_y - $y)}]
  set length [expr {$rise + abs($end_x - $x)}]
  set count  [expr {int(ceil($length / double($repeater_step)))}]
  set previous $net
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$index * $length / $count}]
    if {$along <= $rise} {
      set point [list $x [expr {$y + ($end_y > $y ? $along : -$along)}]]
    } else {
      set run [expr {$along - $rise}]
      set point [list [expr {$x + ($end_x > $x ? $run : -$run)}] $end_y]
    }
    set name "eco_repeater_${repeaters}"
    set buffer [odb::dbInst_create $block $repeater_master $name]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "eco_repeater_net_${repeaters}"]
    lappend eco_nets $previous
    [$buffer findITerm X] connect $previous
    lappend chain $name
    incr repeaters
  }
  foreach load $loads {
    $load disconnect
    $load connect $previous
  }
  puts $eco_report [format "net %-28s %5.0f um to %d loads, repeaters %s" [$net getName] \
    [expr {$length / double($unit)}] [llength $loads] $chain]
}

# A gate of the synthesis that drives more than a short wire takes a
# stronger size of its own function
proc stronger {inst length} {
  global unit kit
  if {![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family strength]} {
    return 0
  }
  set wanted [expr {$length > 350 * $unit ? 4 : ($length > 150 * $unit ? 2 : $strength)}]
  if {$wanted <= $strength || "$family$wanted" in $kit(dont_use)} {
    return 0
  }
  set master [[ord::get_db] findMaster $family$wanted]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

set resized 0
foreach inst [concat $new_flops $new_gates] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set start [pin_point $iterm]
    set far {}
    set reach 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set d [distance $start [pin_point $load]]
      if {$d > $repeater_step} {
        lappend far $load
      } elseif {$d > $reach} {
        set reach $d
      }
    }
    # Far loads within half a step of a group's first load join that group
    while {[llength $far]} {
      set first [pin_point [lindex $far 0]]
      set group {}
      set rest {}
      foreach load $far {
        if {[distance $first [pin_point $load]] <= $repeater_step / 2} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      repeater_chain $net $start $group
      set far $rest
    }
    if {$inst in $new_gates} {
      incr resized [stronger $inst $reach]
    }
  }
}
puts $eco_report "gates sized up for their wire: $resized"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The new registers join the core chain of the request gate's registers,
# between the nearest of those registers and its successor, in order of
# distance from it.
set centre [list [expr {round([tcl::mathop::+ {*}[lmap f $new_flops {lindex [eco_location $f] 0}]] / double([llength $new_flops]))}] \
                 [expr {round([tcl::mathop::+ {*}[lmap f $new_flops {lindex [eco_location $f] 1}]] / double([llength $new_flops]))}]]
set clock_net [[[lindex $new_flops 0] findITerm CLK] getNet]
set host ""
set host_distance 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst in $new_flops || [[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set successor ""
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "SCD"} {
      set successor $load
    }
  }
  if {$successor eq ""} {
    continue
  }
  set d [distance $centre [eco_location $inst]]
  if {$host eq "" || $d < $host_distance} {
    set host $inst
    set host_successor $successor
    set host_distance $d
  }
}
if {$host eq ""} {
  error "eco: no chain register on the request clock has a successor on its own Q net"
}
set previous [[$host findITerm Q] getNet]
set ordered [lsort -command {apply {{a b} {
  global host
  expr {[distance [eco_location $host] [eco_location $a]] - [distance [eco_location $host] [eco_location $b]]}
}}} $new_flops]
set scan_enable [[$host findITerm SCE] getNet]
foreach inst $ordered {
  [$inst findITerm SCD] connect $previous
  [$inst findITerm SCE] connect $scan_enable
  set previous [[$inst findITerm Q] getNet]
}
$host_successor disconnect
$host_successor connect $previous
puts $eco_report "scan: [llength $ordered] registers after [$host getName], before [[$host_successor getInst] getName]"

# ------------------------------------------------------------------------------
# Slew and capacitance of the change, on estimated wires
# ------------------------------------------------------------------------------

# The round has the release's extracted wires for every release net and none
# for the nets of the change, so its repair saw those as wireless, and the
# first route left 783 slew and capacitance misses on them (run eco-r3).
# Each net on a pin of a new cell gets placement wires (a Steiner estimate
# from the cell positions above), and a net that misses the slew or
# capacitance limit on them, or is longer than the level's longest wire, is
# repaired alone by the resizer's net repair, which sizes its driver or
# buffers its wire. The round's own repairs then see the same estimates.
# The margins are the round's own. A slew margin of 20% made the net repair
# string buf_1 cells 10 um apart (14 on one 190 um net in run eco-r4, with
# 416 buffers and -0.066 ns through the change, against 244 and +1.422 ns).
set eco_slew_margin 0
set eco_cap_margin  10
proc new_cell {inst} {
  expr {[string match eco_* [$inst getName]] || [dict exists $::new_names [$inst getName]]}
}

proc change_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![new_cell $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}
          || [[$iterm getMTerm] getName] in {CLK GCLK GATE}} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  dict values $nets
}

proc sta_net {net} {
  set found [sta::find_net [$net getName]]
  if {$found eq "NULL" || $found eq ""} {
    error "eco: net [$net getName] is not in the timing graph"
  }
  return $found
}

proc estimate_change {} {
  foreach net [change_nets] {
    est::estimate_parasitic_net [sta_net $net]
  }
}

# Pins over a slew or capacitance limit, without margin, on the nets of the
# change and in the whole design
proc limit_misses {} {
  global build
  set change [dict create]
  foreach net [change_nets] {
    dict set change [$net getName] 1
  }
  set file $build/reports/repair/eco_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set stream [open $file]
  set on_change 0
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $change [[$iterm getNet] getName]]} {
        incr on_change
      }
    }
  }
  close $stream
  list $on_change [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set insts_before [llength [$block getInsts]]
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
# Cells that the net repair adds join the change, so that their nets are
# estimated too
proc adopt_new_cells {} {
  global names_before new_names
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      dict set new_names [$inst getName] 1
    }
  }
}
# A single net's estimate needs the placement source, which only the estimate
# of every net sets. The release nets then take their extracted wires again
# from the round's own parasitics files; the new nets keep their estimate,
# and nets that later repairs make get one as they are made.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/5_repair_$corner.spef
}
# Release nets that the change gave new loads are routed again, so they are
# estimated too
estimate_change
set misses_before [limit_misses]
set max_length [expr {$design(max_wire_length) * 1e-6}]

for {set pass 1} {$pass <= 3} {incr pass} {
  foreach net [change_nets] {
    if {[$net getFirstOutput] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    # A release driver keeps its size and place, so that the release's
    # placement and clock tree sinks stand, and its net is buffered instead
    set hold [expr {![new_cell $driver] && ![$driver isDoNotTouch]}]
    if {$hold} {
      $driver setDoNotTouch 1
    }
    if {[catch {rsz::repair_net_cmd [sta_net $net] $max_length $eco_slew_margin $eco_cap_margin} message]} {
      puts $eco_report "estimate repair $name not repaired: $message"
    }
    if {$hold} {
      $driver setDoNotTouch 0
    }
    set added [rsz::repair_design_buffer_count]
    if {$added || [[$driver getMaster] getName] ne $master} {
      puts $eco_report [format "estimate repair %-36s driver %-30s %s -> %s, %d buffers" $name \
        [$driver getName] $master [[$driver getMaster] getName] $added]
    }
  }
  adopt_new_cells
  estimate_change
  set misses [limit_misses]
  puts $eco_report [format "estimate repair pass %d: %d slew and capacitance misses on the change's nets, %d in all (%d and %d before)" \
    $pass {*}$misses {*}$misses_before]
  if {[lindex $misses 0] == 0} {
    break
  }
}
set estimate_added [expr {[llength [$block getInsts]] - $insts_before}]

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

puts $eco_report [format "%-24s %6d" "registers added" [llength $new_flops]]
puts $eco_report [format "%-24s %6d" "gates added" [llength $new_gates]]
puts $eco_report [format "%-24s %6d" "repeaters added" $repeaters]
puts $eco_report [format "%-24s %6d" "gates sized up" $resized]
puts $eco_report [format "%-24s %6d" "estimate repair cells" $estimate_added]
puts $eco_report [format "%-24s %6d" "cells removed" [llength $removed]]
close $eco_report
puts [exec tail -4 $build/reports/repair/eco.txt]
