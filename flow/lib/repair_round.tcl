# ==============================================================================
# repair_round.tcl
# One round of post-route repair on extracted wires
# ==============================================================================

source flow/lib/common.tcl
set round $::env(ROUND)
set dir   $build/reports/repair
set corners $kit(corners)
set violations_file $dir/violations.txt

# REROUTE=1 routes the round again from its database before routing
set reroute [expr {[info exists ::env(REROUTE)] && $::env(REROUTE) eq "1"}]
if {$reroute} {
  read_physical
  read_db $build/5_repair_preroute.odb
} else {
  load_stage $build/5_repair.odb $corners
  use_cells data
}
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1

set_routing_layers -signal $design(min_route_layer)-$design(max_route_layer) \
  -clock $design(min_clock_layer)-$design(max_route_layer)
set_global_routing_layer_adjustment $design(min_route_layer)-$design(max_route_layer) $design(route_adjust)
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}

proc finish {result} {
  global dir round
  set stream [open $dir/round_$round.txt w]
  puts $stream $result
  close $stream
  exit
}

if {!$reroute} {

read_extraction $build/5_repair $corners
report_check_types -max_slew -max_capacitance -violators > $dir/electrical_$round.rpt

if {![file exists $violations_file]} {
  set stream [open $violations_file w]
  puts $stream [lindex [exec grep "router violations" $dir/route_summary.txt] end]
  close $stream
}
set violations [string trim [exec cat $violations_file]]
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold [sta::worst_slack -min]

# A level's rule for register clock slew (flow/LEVEL/clock_slew.tcl) names
# its misses in every round, the check round included, and repairs them
# after the level's own changes.
set clock_misses {}
if {!$reroute && [file exists flow/$level/clock_slew.tcl]} {
  source flow/$level/clock_slew.tcl
  set clock_misses [register_clock_slew_misses]
}
# A level's rule for hold at its partitions' input pins
# (flow/LEVEL/partition_hold.tcl) likewise names its misses in every round
# and repairs them after the round's own hold repair.
set partition_misses {}
if {!$reroute && [file exists flow/$level/partition_hold.tcl]} {
  source flow/$level/partition_hold.tcl
  set partition_misses [partition_hold_misses "repair $round"]
}
set result [dict create misses $misses sized 0 split 0 buffered 0 delayed 0 changed 0 violations $violations \
  setup [sta::worst_slack -max] hold $hold antenna_nets -1 clock_misses [llength $clock_misses] clock_changed 0 \
  partition_misses [llength $partition_misses] partition_delayed 0]
puts [format "repair %s: %d slew and capacitance misses, %d register clock slew misses, %d partition input hold misses, hold %.3f ns" \
  $round $misses [llength $clock_misses] [llength $partition_misses] $hold]

# A level's own changes to the routed database (flow/LEVEL/eco.tcl) go into
# the first round, which then routes the nets that they list in eco_nets.
set eco_pending 0
if {$round eq "1" && [file exists flow/$level/eco.tcl]} {
  foreach line [split [exec cat flow/$level/eco.tcl] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      set eco_pending 1
    }
  }
}

if {$round eq "check"} {
  dict set result antenna_nets [check_antennas -report_file $dir/antenna.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
  finish $result
}
if {$misses == 0 && ![llength $clock_misses] && ![llength $partition_misses] && $hold >= 0 \
    && [sta::worst_slack -max] >= 0 && !$eco_pending} {
  finish $result
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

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

# Nets on SRAM pins keep their routes, together with the cells that drive or
# load them, because the turned bank's pins are the hardest part of the route
# to enter again.
set held_nets {}
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $kit(macros)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lappend held_nets $net
    foreach other [$net getITerms] {
      lappend held_cells [$other getInst]
    }
  }
}
foreach object [concat $held_nets $held_cells] {
  $object setDoNotTouch 1
}

# Drivers that cannot be sized up get a buffer below them, and a net of many
# loads is split. The antenna diodes of such a net would keep the driver on
# the long wire to them, so they are removed before the global router takes
# its snapshot, which must not hold a removed cell (a crash in
# repair_antennas). Antenna repair after routing places new diodes where the
# new nets need them.
set unit          [[ord::get_db_block] getDbUnitsPerMicron]
set cluster_loads 10
proc bigger_master {driver} {
  global kit
  if {![regexp {^(.*_)(\d+)$} [[$driver getMaster] getName] -> family strength]} {
    return NULL
  }
  foreach size {2 4 6 8 12 16} {
    if {$size > $strength && "$family$size" ni $kit(dont_use)} {
      set master [[ord::get_db] findMaster $family$size]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return NULL
}

set removed_diodes 0
set stripped {}
set report [open $dir/electrical_$round.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] isBlock] || [$driver isDoNotTouch]} {
    continue
  }
  set diodes {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {[llength $diodes] && ($loads > $cluster_loads || [bigger_master $driver] eq "NULL")} {
    foreach diode $diodes {
      odb::dbInst_destroy $diode
      incr removed_diodes
    }
    lappend stripped [$net getName]
  }
}
close $report
puts "repair $round: $removed_diodes antenna diodes removed from nets to be buffered"

# repair_antennas names its diodes ANTENNA_ and a count, which after a
# removal can meet a name in use (a crash in repair_antennas), so the
# diodes in place take a name of their own first.
if {$removed_diodes} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
      $inst rename ANTENNA_${round}_$number
    }
  }
}

set before [net_pins]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
set eco_nets {}
if {$eco_pending} {
  source flow/$level/eco.tcl
}
if {[llength $clock_misses]} {
  lassign [repair_register_clock_slew $clock_misses $eco_nets] clock_nets clock_sized clock_copied
  lappend eco_nets {*}$clock_nets
  dict set result clock_changed [expr {$clock_sized + $clock_copied}]
}

# ------------------------------------------------------------------------------
# Slew on extracted wires
# ------------------------------------------------------------------------------

# repair_design judges slew on its own estimates, which it has none of on a
# routed database, so the misses that the extracted wires show are repaired
# here. A net with many loads gets a buffer for each cluster of loads. The
# driver of any other net takes the next drive strength of its function, or,
# at its largest size, a buffer at the centre of its loads.
set cluster_size [expr {60 * $unit}]
set report [open $dir/electrical_$round.rpt]
set done {}
foreach line [split [read $report] "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [lsearch -exact $done $net] >= 0} {
    continue
  }
  lappend done $net
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] isBlock] || [$driver isDoNotTouch] || [$net isDoNotTouch]} {
    continue
  }

  set loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    set iterm [sta::sta_to_db_pin $load]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [get_full_name $load] $x $y]
  }
  set clock [expr {[$net getSigType] eq "CLOCK"}]

  if {!$clock && [llength $loads] > $cluster_loads} {
    array unset clusters
    foreach load $loads {
      lassign $load name x y
      lappend clusters([expr {$x / $cluster_size}],[expr {$y / $cluster_size}]) $load
    }
    set keys [array names clusters]
    if {[llength $keys] == 1} {
      # One dense cluster is halved along its wider side
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set side [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -index $side $clusters([lindex $keys 0])]
      set half [expr {[llength $sorted] / 2}]
      set clusters(a) [lrange $sorted 0 [expr {$half - 1}]]
      set clusters(b) [lrange $sorted $half end]
      unset clusters([lindex $keys 0])
    }
    # The violating pin may itself move to the first cluster's net
    set net_name [get_full_name [get_nets -of_objects $pin]]
    foreach key [array names clusters] {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $clusters($key) {
        lassign $load name x y
        lappend pins $name
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $pins]
      if {[catch {insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -net $net_name -load_pins $pins \
            -location [list [expr {$sum_x / $count / double($unit)}] [expr {$sum_y / $count / double($unit)}]] \
            -buffer_name split_buffer -net_name split_net} message]} {
        puts "repair $round: [get_full_name $pin] not split: $message"
      }
    }
    dict incr result split
    continue
  }

  if {![regexp {^(.*_)(\d+)$} [[$driver getMaster] getName] -> family strength]} {
    continue
  }
  set bigger [bigger_master $driver]
  if {$bigger ne "NULL"} {
    $driver swapMaster $bigger
    dict incr result sized
    continue
  }
  if {$clock} {
    continue
  }

  # A gate at its largest size gets a buf_8 beside it, which then drives the
  # wire. A buffer at its largest size gets a second one halfway to its
  # loads, since one beside it would only be weaker.
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load name x y
    lappend pins $name
    incr sum_x $x
    incr sum_y $y
  }
  if {![llength $pins]} {
    continue
  }
  lassign [$driver getLocation] x y
  if {[string match *__buf_ $family]} {
    set count [llength $pins]
    set x [expr {($x + $sum_x / $count) / 2}]
    set y [expr {($y + $sum_y / $count) / 2}]
  }
  # A net that an earlier insertion of this round has changed is left to the
  # next round (ODB-1200).
  if {[catch {insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pins \
        -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
        -buffer_name slew_buffer -net_name slew_net} message]} {
    puts "repair $round: [get_full_name $pin] not buffered: $message"
    continue
  }
  dict incr result buffered
}
close $report

# repair_design stops on a net whose loads are held (RSZ-3006, an output
# buffer address net in run pp-r4). It then runs again with the held cells
# free and only the held nets kept.
if {[catch {repair_design -cap_margin 10} message]} {
  puts "repair $round: repair_design stopped: $message"
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  if {[catch {repair_design -cap_margin 10} message]} {
    puts "repair $round: repair_design stopped again: $message"
  }
}
# Setup misses that routing left get a repair on the extracted wires
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0.05
}

use_cells hold
repair_timing -hold -hold_margin 0.02 -setup_margin 0.0

# Hold repair can leave an endpoint whose short path it shares with a
# setup-critical one (run pp-r6c: a merge stage register whose gated clock
# arrives 3.2 ns after its launching boundary register at ss). Such an
# endpoint gets a delay cell at its own pin when that pin has room in setup.
set hold_delay sky130_fd_sc_hd__dlygate4sd3_1
set setup_room 1.5
# A pin's setup slack is read only after every path end has been read,
# since the search behind it frees them (a crash in getProperty otherwise).
set hold_ends {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -sort_by_slack] {
  lappend hold_ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set hold_left {}
foreach entry $hold_ends {
  lassign $entry name hold
  lappend hold_left [list $name $hold [get_property [get_pins $name] slack_max]]
}
foreach entry $hold_left {
  lassign $entry name hold setup
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[$iterm getInst] isDoNotTouch] || [[$iterm getNet] isDoNotTouch]} {
    continue
  }
  if {$setup < $setup_room} {
    puts [format "repair %s: hold %.3f ns at %s left, setup slack %.3f ns" $round $hold $name $setup]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {[catch {insert_buffer -buffer_cell $hold_delay -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $name] \
        -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
        -buffer_name hold_delay -net_name hold_net} message]} {
    puts "repair $round: $name not delayed: $message"
    continue
  }
  puts [format "repair %s: hold %.3f ns at %s, %s added" $round $hold $name $hold_delay]
  dict incr result delayed
}

# Partition input pins still under the level's hold margin, read again after
# this round's changes
if {[llength [info procs repair_partition_hold]]} {
  dict set result partition_delayed [repair_partition_hold "repair $round" [partition_hold_misses "repair $round"]]
}
use_cells data

# ------------------------------------------------------------------------------
# Legalization and routing
# ------------------------------------------------------------------------------

# Only new and resized cells move in legalization, and tie cells, whose
# padding a locked neighbour can break: the route stage's antenna repair put a
# diode against one (run pp-r6c, DPL-0033 after legalization).
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $kit(tie_cell)} {
    continue
  }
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
  if {[dict exists $before $name] && [dict get $before $name] eq $terms && $name ni $stripped} {
    continue
  }
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
incr changed [llength $eco_nets]
dict set result changed $changed
puts "repair $round: $changed nets to route again"

global_route -end_incremental -allow_congestion
global_connect
if {$changed == 0} {
  finish $result
}

}

# The incremental global route inside repair_antennas marks guides at the
# bank's pins as congested, and the router refuses such guides (DRT-0352), so
# they are written again unmarked, as in the route stage.
proc unmark_guides {} {
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set box    [$guide getBox]
      set layer  [$guide getLayer]
      set via    [$guide getViaLayer]
      set jumper [$guide isJumper]
      set term   [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set guide [odb::dbGuide_create $net $layer $via $box 0]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# whose old wires it kept, beside cells that this round placed (run pp-r6,
# round 1: a register's reset pin). A second detailed_route in the same
# session then left its 2,883 violations untouched for 15 passes (run pp-r6c,
# round 1), so the cell is recorded and the round's routing starts again in a
# new session from the database saved before it, with the wires of every net
# on the recorded cells removed.
proc route_round {} {
  global route_options dir round
  if {![catch {detailed_route {*}$route_options} message]} {
    return
  }
  set found [regexp -all -inline {Pin (\S+) does not have access point} \
    "$message [exec tail -c 200000 $::build/logs/5_repair_rounds.log]"]
  if {![llength $found]} {
    error $message
  }
  set pin_name [lindex $found end]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set stream [open $dir/no_access_$round.txt a]
  puts $stream $inst_name
  close $stream
  puts "repair $round: router stopped on $pin_name without an access point; routing again in a new session"
  exit 3
}

# Wires of every net on the cells that stopped the router before
proc clear_no_access {} {
  global dir round
  set nets 0
  foreach inst_name [split [string trim [exec cat $dir/no_access_$round.txt]] "\n"] {
    # The router's log escapes the brackets of the cell name, which the
    # database may or may not hold
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "repair $round: cell $inst_name of a pin without access point not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr nets
      }
    }
  }
  puts "repair $round: wires of $nets nets on cells without access removed"
}

proc route_and_finish {result} {
  global route_options build dir round violations_file
  unmark_guides
  route_round
  set antenna 0
  while {[check_antennas] > 0 && $antenna < 3} {
    incr antenna
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    unmark_guides
    route_round
  }
  set violations [detailed_route_num_drvs]
  set stream [open $violations_file w]
  puts $stream $violations
  close $stream
  dict set result violations $violations
  write_db $build/5_repair.odb
  write_def $build/5_repair.def
  finish $result
}

set route_options [list -output_drc $dir/drc.rpt -droute_end_iter 20 -verbose 1 \
  -via_in_pin_bottom_layer met3 -via_in_pin_top_layer met4]

if {$reroute} {
  set result [string trim [exec cat $dir/round_${round}_preroute.txt]]
  global_route -start_incremental
  clear_no_access
  global_route -end_incremental -allow_congestion
  route_and_finish $result
}

# The held flags guard only the repair. The database before routing is kept
# for a new session if the router stops on a pin.
foreach object [concat $held_nets $held_cells] {
  $object setDoNotTouch 0
}
write_db $build/5_repair_preroute.odb
set stream [open $dir/round_${round}_preroute.txt w]
puts $stream $result
close $stream
route_and_finish $result
