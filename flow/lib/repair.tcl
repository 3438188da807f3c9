# ==============================================================================
# repair.tcl
# Post-route electrical repair on extracted parasitics
# ==============================================================================

# Each round runs in a session of its own (flow/lib/repair_round.tcl) on the
# last round's database and extraction. In one long session a net that a
# round rebuffered kept its old parasitics after the next SPEF was read, so
# the stage counted 114 slew misses where its own database had 629 (run
# pp-r4).
source flow/lib/common.tcl
set dir $build/reports/repair
file mkdir $dir
file delete -force {*}[glob -nocomplain $dir/round_*.txt $dir/electrical_*.rpt]

set log [open $build/logs/5_repair_rounds.log w]
close $log

proc run_session {script args} {
  global build
  set status [catch {exec env {*}$args openroad -no_init -exit $script >> $build/logs/5_repair_rounds.log 2>@1} message]
  if {$status} {
    puts [exec tail -30 $build/logs/5_repair_rounds.log]
    error "$script stopped: $message"
  }
}

# REPAIR_CONTINUE=1 goes on from the stage's own last database and
# extraction, for a level ECO added after the stage had ended.
if {![info exists ::env(REPAIR_CONTINUE)] || $::env(REPAIR_CONTINUE) ne "1"} {
  file copy -force $build/5_route.odb $build/5_repair.odb
  file copy -force $build/5_route.def $build/5_repair.def
  file delete -force $dir/violations.txt
  foreach corner $kit(corners) {
    file copy -force $build/5_route_$corner.spef $build/5_repair_$corner.spef
  }
  file copy -force $build/reports/route/summary.txt $dir/route_summary.txt
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# Rounds go on while one changes the database. Five were not enough in run
# pp-r8: its fifth round mended 12 slew misses and its routing left two new
# ones behind.
set max_rounds 8
set rerouted 0
# A round whose router stops on a pin without an access point records the
# cell and is routed again in a new session (flow/lib/repair_round.tcl).
proc run_round {round} {
  global dir
  file delete -force $dir/no_access_$round.txt
  set status [catch {run_session flow/lib/repair_round.tcl ROUND=$round} message]
  for {set attempt 1} {$status && [file exists $dir/no_access_$round.txt] && $attempt <= 6} {incr attempt} {
    set stopped [llength [split [string trim [exec cat $dir/no_access_$round.txt]] "\n"]]
    if {$stopped != $attempt} {
      break
    }
    puts "repair round $round: routed again in a new session (attempt $attempt)"
    set status [catch {run_session flow/lib/repair_round.tcl ROUND=$round REROUTE=1} message]
  }
  if {$status} {
    error $message
  }
}

for {set round 1} {$round <= $max_rounds} {incr round} {
  run_round $round
  set result [dict create {*}[exec cat $dir/round_$round.txt]]
  puts [format "repair round %d: %d misses before, %d register clock misses, %d partition input hold misses, %d drivers sized, %d clock drivers changed, %d nets split, %d buffered, %d partition inputs delayed, %d nets routed again, %d router violations" \
    $round [dict get $result misses] [dict get $result clock_misses] [dict get $result partition_misses] \
    [dict get $result sized] [dict get $result clock_changed] [dict get $result split] [dict get $result buffered] \
    [dict get $result partition_delayed] [dict get $result changed] [dict get $result violations]]
  incr rerouted [dict get $result changed]
  if {[dict get $result changed] == 0} {
    incr round -1
    break
  }
  run_session flow/lib/extract.tcl ODB=$build/5_repair.odb SPEF=$build/5_repair_CORNER.spef
}

# ------------------------------------------------------------------------------
# Outputs and reports
# ------------------------------------------------------------------------------

# A last session counts what is left on the final extraction
run_session flow/lib/repair_round.tcl ROUND=check
set result [dict create {*}[exec cat $dir/round_check.txt]]

set stream [open $dir/summary.txt w]
puts $stream [format "%-24s %10d" "repair rounds" [expr {min($round, $max_rounds)}]]
puts $stream [format "%-24s %10d" "nets routed again" $rerouted]
puts $stream [format "%-24s %10d" "router violations" [dict get $result violations]]
puts $stream [format "%-24s %10d" "antenna nets" [dict get $result antenna_nets]]
puts $stream [format "%-24s %10d" "slew and cap misses" [dict get $result misses]]
puts $stream [format "%-24s %10d" "clock slew misses (tt)" [dict get $result clock_misses]]
puts $stream [format "%-24s %10d" "partition hold misses" [dict get $result partition_misses]]
puts $stream [format "%-24s %10.3f" "setup wns (ns)" [dict get $result setup]]
puts $stream [format "%-24s %10.3f" "hold wns (ns)" [dict get $result hold]]
close $stream
puts [exec cat $dir/summary.txt]
