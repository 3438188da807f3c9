# ==============================================================================
# repair.tcl
# Post-route electrical repair on extracted parasitics
# ==============================================================================

source flow/lib/common.tcl
load_stage $build/5_route.odb
use_cells data
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
set dir $build/reports/repair
file mkdir $dir

set_routing_layers -signal $design(min_route_layer)-$design(max_route_layer) \
  -clock $design(min_clock_layer)-$design(max_route_layer)
set_global_routing_layer_adjustment $design(min_route_layer)-$design(max_route_layer) $design(route_adjust)
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

foreach corner $optimize_corners {
  read_spef -corner $corner $build/5_route_$corner.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical_routed.rpt

# Pins and placement of every net, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Writes the database and reads its extracted wires back. The extraction
# runs in a session of its own, since it drops the router's min-area patches
# from the database in memory (186 met3 area errors in run cg-r4).
proc save_and_extract {} {
  global build optimize_corners
  write_db $build/5_repair.odb
  write_def $build/5_repair.def
  exec env ODB=$build/5_repair.odb SPEF=$build/5_repair_CORNER.spef \
    openroad -no_init -exit flow/lib/extract.tcl >> $build/logs/5_repair_extract.log 2>@1
  foreach corner $optimize_corners {
    read_spef -corner $corner $build/5_repair_$corner.spef
  }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Nets on SRAM pins keep their routes, together with the cells that drive or
# load them, because the turned bank's pins are the hardest part of the route
# to enter again.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $kit(macros)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lappend held $net
    foreach other [$net getITerms] {
      lappend held [$other getInst]
    }
  }
}
foreach object $held {
  $object setDoNotTouch 1
}

# Each round repairs on the extracted wires of the last route, routes the
# changed nets again and extracts once more, three times at most. A buffer
# that a round adds has no wire until it is routed, and the timer takes none
# for it (EST-0027), so a later round may have to size it again.
set route_options [list -output_drc $dir/drc.rpt -droute_end_iter 20 -verbose 1 \
  -via_in_pin_bottom_layer met3 -via_in_pin_top_layer met4]
set violations [lindex [exec grep "router violations" $build/reports/route/summary.txt] end]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set rerouted 0
set round 0
set antenna_rounds 0

# A level's own changes to the routed database (flow/LEVEL/eco.tcl) go into
# the first round, which then routes the nets that they list in eco_nets.
set eco_pending 0
if {[file exists flow/$level/eco.tcl]} {
  foreach line [split [exec cat flow/$level/eco.tcl] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      set eco_pending 1
    }
  }
}

while {1} {
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set hold [sta::worst_slack -min]
  puts [format "repair round %d: %d slew and capacitance misses, hold %.3f ns" $round $misses $hold]
  report_check_types -max_slew -max_capacitance -violators > $dir/electrical_$round.rpt
  if {($misses == 0 && $hold >= 0 && !$eco_pending) || $round == 3} {
    break
  }
  incr round

  set before [net_pins]
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  set eco_nets {}
  if {$eco_pending} {
    source flow/$level/eco.tcl
    set eco_pending 0
  }

  # The driver of every pin over the slew limit on the extracted wires takes
  # the next drive strength of its function. repair_design judges slew on
  # its own estimates and leaves clock nets alone, so it missed these.
  set report [open $dir/electrical_[expr {$round - 1}].rpt]
  set sized {}
  set resized 0
  set buffered 0
  foreach line [split [read $report] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] isBlock] || [$driver isDoNotTouch] || [lsearch -exact $sized $driver] >= 0
        || ![regexp {^(.*_)(\d+)$} [[$driver getMaster] getName] -> family strength]} {
      continue
    }
    lappend sized $driver
    set bigger NULL
    foreach size {2 4 6 8 12 16} {
      if {$size > $strength && "$family$size" ni $kit(dont_use)} {
        set bigger [[ord::get_db] findMaster $family$size]
        if {$bigger ne "NULL"} {
          break
        }
      }
    }
    if {$bigger ne "NULL"} {
      $driver swapMaster $bigger
      incr resized
      continue
    }

    # A data driver at its largest size gets a buffer beside it for the wire
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -net [get_full_name [get_nets -of_objects $pin]] \
      -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
      -buffer_name slew_buffer -net_name slew_net
    incr buffered
  }
  close $report
  puts "repair round $round: $resized drivers sized up, $buffered buffered"

  # repair_design stops on a net whose load is held (RSZ-3006, an output
  # buffer address net in run pp-r4), and in a third round on a net whose
  # incremental global route has lost a pin (RSZ-0074, run cg-r4). The round
  # then goes on with the sizing above and the hold repair below.
  if {[catch {repair_design -cap_margin 10} message]} {
    puts "repair round $round: repair_design stopped: $message"
  }
  use_cells hold
  repair_timing -hold -hold_margin 0.02 -setup_margin 0.0
  use_cells data

  # Only new and resized cells move in legalization
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The detailed router keeps the old wires of a net whose pins moved, so they
  # are removed and the net is routed again.
  set changed 0
  dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  incr changed [llength $eco_nets]
  puts "repair round $round: $changed nets to route again"
  incr rerouted $changed

  global_route -end_incremental -allow_congestion
  global_connect
  if {$changed == 0} {
    break
  }

  detailed_route {*}$route_options
  set antenna 0
  while {[check_antennas] > 0 && $antenna < 3} {
    incr antenna
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route {*}$route_options
  }
  incr antenna_rounds $antenna
  set violations [detailed_route_num_drvs]
  save_and_extract
}

set antenna_nets [check_antennas -report_file $dir/antenna.rpt]
foreach object $held {
  $object setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Outputs and reports
# ------------------------------------------------------------------------------

if {$round == 0} {
  save_and_extract
} else {
  write_db $build/5_repair.odb
  write_def $build/5_repair.def
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt

set stream [open $dir/summary.txt w]
puts $stream [format "%-24s %10d" "repair rounds" $round]
puts $stream [format "%-24s %10d" "nets routed again" $rerouted]
puts $stream [format "%-24s %10d" "router violations" $violations]
puts $stream [format "%-24s %10d" "antenna nets" $antenna_nets]
puts $stream [format "%-24s %10d" "antenna repair rounds" $antenna_rounds]
puts $stream [format "%-24s %10.3f" "setup wns (ns)" [sta::worst_slack -max]]
puts $stream [format "%-24s %10.3f" "hold wns (ns)" [sta::worst_slack -min]]
close $stream
puts [exec cat $dir/summary.txt]
