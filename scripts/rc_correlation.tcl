# ==============================================================================
# rc_correlation.tcl
# Global-route delays against OpenRCX on the worst paths
# ==============================================================================

source flow/lib/common.tcl

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ODB, SPEF and REPORT point the check at another run's files. RC_SCALE
# multiplies the capacitance and resistance of every layer in the estimate,
# and RC_FACTORS names a file of further factors on the kit's RC by layer and
# via, in the format of flow/setup/rc_calibration.list. ESTIMATE=placement
# times the paths on the placement estimate instead of global route.
set corner   $::env(CORNER)
set database [setting ODB $build/6_final.odb]
set spef     [string map [list CORNER $corner] [setting SPEF $build/6_final_CORNER.spef]]
set output   [setting REPORT $build/reports/final/rc_correlation_$corner.txt]
set scale    [setting RC_SCALE 1.0]
set method   [setting ESTIMATE grt]
set count    200
set limit    5.0

proc fail {message} {
  global output corner
  file mkdir [file dirname $output]
  set stream [open $output w]
  puts $stream "FAIL paths at $corner: $message"
  close $stream
  puts "rc_correlation: FAIL $message"
  exit 1
}

foreach file [list $database $spef $::env(SDC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   $kit(role,$corner)

read_physical
read_timing [list $corner]
read_db $database

foreach key [array names kit rc,$corner,*] {
  set kit($key) [lmap value $kit($key) {expr {$value * $scale}}]
}
set factors [setting RC_FACTORS ""]
if {$factors ne ""} {
  if {![file readable $factors]} {
    fail "$factors is missing"
  }
  foreach line [split [exec cat $factors] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 3} {
      fail "$factors: unparsed line: $line"
    }
    lassign $line name capacitance resistance
    if {[regexp {^(.*)@(.*)$} $name -> name only] && $only ne $corner} {
      continue
    }
    if {[info exists kit(rc,$corner,$name)] && $capacitance ne "-"} {
      lassign $kit(rc,$corner,$name) old_capacitance old_resistance
      set kit(rc,$corner,$name) [list [expr {$old_capacitance * $capacitance}] [expr {$old_resistance * $resistance}]]
    } elseif {[info exists kit(via_res,$name)] && $capacitance eq "-"} {
      set kit(via_res,$name) [expr {$kit(via_res,$name) * $resistance}]
    } else {
      fail "$factors: $name is not a routing or cut layer"
    }
  }
}
# SETUP_RC=1 leaves out the level's own factors (design(rc_factors)), so
# that the set-up's RC is judged alone
if {[setting SETUP_RC 0]} {
  unset -nocomplain design(rc_factors)
}
set_estimate_rc [list $corner]
derate_macros $corner

# ------------------------------------------------------------------------------
# Path timing
# ------------------------------------------------------------------------------

# A register path is timed from its clock edge at the source, so its launch
# clock latency is part of it. A port path is timed from the port, leaving out
# the external delay and the clock arrival at its reference pin, which are
# constraints and would dilute the error. Returns the delay, the launch
# latency, the options that select exactly this path again, and its pins.
proc path_timing {end} {
  set path   [$end path]
  set points [get_property $end points]
  set first  [lindex $points 0]
  set clock  ""
  regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$first tag] -> clock mark

  set launch ""
  foreach edge [get_timing_edges -to [$first pin]] {
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set launch [$edge from_pin]
      set launch_edge [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }

  set registered [expr {$launch ne "" && $clock ne ""}]
  if {$registered} {
    set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set latency ""
    set paths [[lindex [$launch vertices] 0] path_iterator $launch_edge max]
    while {[$paths has_next]} {
      set clock_path [$paths next]
      if {[string match "* $clock $mark (clock *" [$clock_path tag]]} {
        set arrival [expr {[$clock_path arrival] - $edge_time}]
        if {$latency eq "" || $arrival > $latency} {
          set latency $arrival
        }
      }
    }
    $paths finish
    if {$latency eq ""} {
      return {}
    }
    set delay [expr {[$path arrival] - $edge_time}]
    set select [list -from $launch]
  } else {
    set latency 0.0
    set delay [expr {[$path arrival] - [$first arrival]}]
    set select [list [expr {[$first edge] eq "^" ? "-rise_from" : "-fall_from"}] [$first pin]]
  }

  foreach point [lrange $points [expr {$registered ? 0 : 1}] end-1] {
    lappend select [expr {[$point edge] eq "^" ? "-rise_through" : "-fall_through"}] [$point pin]
  }
  set last [lindex $points end]
  lappend select [expr {[$last edge] eq "^" ? "-rise_to" : "-fall_to"}] [$last pin]
  return [list [sta::time_sta_ui $delay] [sta::time_sta_ui $latency] $select \
            [lmap point $points {get_full_name [$point pin]}]]
}

# ------------------------------------------------------------------------------
# Extracted
# ------------------------------------------------------------------------------

# The ports' delays count from the register clock pin nearest the mean clock
# arrival, which at_mean_arrival chooses on the wires that the session has
# when the constraints are read. They are read on the extraction, as sign-off
# reads them, so that the paths ranked here are sign-off's; the extraction is
# read once more for any load that the constraints set after that choice.
read_spef $spef
read_constraints $::env(SDC)
read_spef $spef
set ranked {}
foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
               -unique_paths_to_endpoint] {
  lappend ranked [list [$end slack] $end]
}
set extracted {}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
  set end [lindex $entry 1]
  set timing [path_timing $end]
  if {![llength $timing]} {
    fail "no launch clock arrival for [get_full_name [[$end path] pin]]"
  }
  lappend extracted [list [get_full_name [get_property $end startpoint]] \
                          [get_full_name [get_property $end endpoint]] {*}$timing]
}
if {![llength $extracted]} {
  fail "no constrained paths"
}

# ------------------------------------------------------------------------------
# Global-route estimate
# ------------------------------------------------------------------------------

if {$method eq "placement"} {
  estimate_parasitics -placement
} elseif {$method eq "grt"} {
  # Same layers and capacities as the flow's global route
  set_routing_layers -signal $design(min_route_layer)-$design(max_route_layer) \
    -clock $design(min_clock_layer)-$design(max_route_layer)
  set_global_routing_layer_adjustment $design(min_route_layer)-$design(max_route_layer) $design(route_adjust)
  if {[file exists flow/$level/route.tcl]} {
    source flow/$level/route.tcl
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  fail "ESTIMATE is $method, not grt or placement"
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

file mkdir [file dirname $output]
set report [open $output w]
puts $report "Delays from the launching clock edge, or from the input port. Clock is the"
puts $report "estimate's change in launch clock latency, which the delays include. Data is"
puts $report "the error of the delay from the launching clock pin, without that latency.\n"
puts $report [format "%-64s %9s %9s %8s %10s %8s  %s" endpoint "rcx (ns)" "$method (ns)" "error %" "clock (ns)" "data %" startpoint]

set worst      0.0
set worst_end  ""
set sum        0.0
set data_worst 0.0
set data_end   ""
set data_sum   0.0
set lost       0
foreach entry $extracted {
  lassign $entry start finish delay latency select pins
  set again [find_timing_paths -path_delay max {*}$select]
  set timing [expr {[llength $again] ? [path_timing [lindex $again 0]] : {}}]
  if {![llength $timing] || [lindex $timing 3] ne $pins} {
    incr lost
    puts $report [format "%-64s %9.3f %9s %8s %10s %8s  %s" $finish $delay "not found" "" "" "" $start]
    continue
  }
  lassign $timing estimate estimate_latency
  set error [expr {100.0 * ($estimate - $delay) / $delay}]
  if {abs($error) > abs($worst)} {
    set worst $error
    set worst_end $finish
  }
  set sum [expr {$sum + abs($error)}]
  set data [expr {$delay - $latency}]
  set data_error [expr {100.0 * ($estimate - $estimate_latency - $data) / $data}]
  if {abs($data_error) > abs($data_worst)} {
    set data_worst $data_error
    set data_end $finish
  }
  set data_sum [expr {$data_sum + abs($data_error)}]
  puts $report [format "%-64s %9.3f %9.3f %8.2f %10.3f %8.2f  %s" $finish $delay $estimate $error \
                  [expr {$estimate_latency - $latency}] $data_error $start]
}

set measured [expr {[llength $extracted] - $lost}]
set mean [expr {$measured ? $sum / $measured : 0.0}]
set verdict [expr {abs($worst) > $limit || $lost || $measured < $count ? "FAIL" : "PASS"}]
set summary [format "%s %d paths at %s: mean error %.2f%%, worst %.2f%% at %s, limit %.1f%%" \
  $verdict $measured $corner $mean $worst $worst_end $limit]
if {$lost} {
  append summary ", $lost not found again"
}
if {$measured} {
  puts $report [format "\nData from the launching clock pin: mean error %.2f%%, worst %.2f%% at %s" \
    [expr {$data_sum / $measured}] $data_worst $data_end]
}
puts $report "\n$summary"
close $report
puts "rc_correlation: $summary"
if {$verdict eq "FAIL"} {
  exit 1
}
