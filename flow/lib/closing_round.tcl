# ==============================================================================
# closing_round.tcl
# One round of the closing ECO on the repaired, routed database (stage 5_closing)
# ==============================================================================

# The round reads the last database of the stage (5_repair.odb in the first
# round, 5_closing.odb after it) with its extraction, and changes only what the
# level's closing rules (flow/LEVEL/closing.tcl) name: the proc closing_misses
# returns the misses, and closing_repair changes the database and returns
# the nets whose wires must be routed again. New and changed cells are
# legalized with every other cell locked, the changed nets are routed again,
# and the round writes 5_closing.odb. Once no such miss is left, a round
# repairs hold endpoints under zero slack as the repair rounds do. DRY=1 reports the misses and the planned
# changes and writes nothing.
source flow/lib/common.tcl
set round $::env(ROUND)
set dir   $build/reports/closing
set dry   [expr {[info exists ::env(DRY)] && $::env(DRY) eq "1"}]
set from  [expr {$round eq "1" ? "5_repair" : "5_closing"}]

load_stage $build/$from.odb $kit(corners)
use_cells data
read_extraction $build/$from $kit(corners)
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
set_routing_layers -signal $design(min_route_layer)-$design(max_route_layer) \
  -clock $design(min_clock_layer)-$design(max_route_layer)
set_global_routing_layer_adjustment $design(min_route_layer)-$design(max_route_layer) $design(route_adjust)
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}
source flow/$level/closing.tcl

proc finish {text} {
  global dir round
  set stream [open $dir/round_$round.txt w]
  puts $stream $text
  close $stream
  exit
}

# Hold endpoints under zero slack at any corner. They are repaired once no
# slew or capacitance miss is left, since those repairs move clock arrivals.
proc hold_misses {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}

set misses [closing_misses]
set holds {}
if {![llength $misses]} {
  set holds [hold_misses]
}
puts "closing $round: [llength $misses] misses, [llength $holds] hold endpoints under zero"
foreach miss $misses {
  puts "closing $round: miss $miss"
}
foreach hold $holds {
  puts [format "closing %s: hold %.3f ns at %s" $round [lindex $hold 1] [lindex $hold 0]]
}
if {![llength $misses] && ![llength $holds]} {
  finish "misses 0 changed 0 setup [sta::worst_slack -max] hold [sta::worst_slack -min]"
}

set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if {[llength $misses]} {
  set changed_nets [closing_repair $misses]
} else {
  # As the repair rounds do (flow/lib/repair_round.tcl)
  use_cells hold
  repair_timing -hold -hold_margin 0.02 -setup_margin 0.0
  use_cells data
  set changed_nets {}
}
if {$dry} {
  puts "closing $round: dry run, [llength $changed_nets] nets would be routed again"
  exit
}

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

# Wires of the changed nets and of every net on a cell that moved
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed_nets $net] < 0} {
      lappend changed_nets $net
    }
  }
}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "closing $round: $moved new or changed cells, [llength $changed_nets] nets to route again"
global_route -end_incremental -allow_congestion
global_connect

set route_options [list -output_drc $dir/drc_$round.rpt -droute_end_iter 20 -verbose 1 \
  -via_in_pin_bottom_layer met3 -via_in_pin_top_layer met4]
detailed_route {*}$route_options
set antenna 0
while {[check_antennas] > 0 && $antenna < 3} {
  incr antenna
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_route {*}$route_options
}
set violations [detailed_route_num_drvs]
write_db $build/5_closing.odb
write_def $build/5_closing.def
finish "misses [expr {[llength $misses] + [llength $holds]}] changed [llength $changed_nets] violations $violations antenna_rounds $antenna"
