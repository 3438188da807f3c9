# ==============================================================================
# closing.tcl
# Closing ECO on the repaired, routed database (stage 5_closing)
# ==============================================================================

# The repair rounds end when a round changes nothing, and misses that no
# rule of theirs mends are left standing. This stage reads what is left on
# the repaired database's extraction and mends it by the level's closing
# rules (flow/LEVEL/closing.tcl), each round in a session of its own
# (flow/lib/closing_round.tcl), until none is left. It stops with an error
# when a miss is left after the last round. A level without closing rules
# takes the repaired database as it is, byte for byte, so that its later
# stages stay as they were.
source flow/lib/common.tcl
set dir $build/reports/closing
file mkdir $dir

proc copy_repaired {} {
  global build kit
  file copy -force $build/5_repair.odb $build/5_closing.odb
  file copy -force $build/5_repair.def $build/5_closing.def
  foreach corner $kit(corners) {
    file copy -force $build/5_repair_$corner.spef $build/5_closing_$corner.spef
  }
}

if {![file exists flow/$level/closing.tcl]} {
  copy_repaired
  set stream [open $dir/summary.txt w]
  puts $stream "no closing rules: the repaired database is taken as it is"
  close $stream
  exit
}

set log $build/logs/5_closing_rounds.log
if {![info exists ::env(CLOSING_FROM)]} {
  close [open $log w]
}
proc run_session {script args} {
  global log
  if {[catch {exec env {*}$args openroad -no_init -exit $script >> $log 2>@1} message]} {
    puts [exec tail -30 $log]
    error "$script stopped: $message"
  }
}

# CLOSING_FROM=N goes on from the stage's own database and extraction at
# round N, for a rule added after rounds 1 to N-1 had run: their databases
# are those that the new rule would have given, since it acts only once no
# earlier rule has anything left to do.
set max_rounds 5
set first 1
if {[info exists ::env(CLOSING_FROM)]} {
  set first $::env(CLOSING_FROM)
} else {
  file delete -force {*}[glob -nocomplain $dir/round_*.txt]
}
set changed_rounds [expr {$first - 1}]
for {set round $first} {$round <= $max_rounds + 1} {incr round} {
  run_session flow/lib/closing_round.tcl ROUND=$round
  set result [dict create {*}[exec cat $dir/round_$round.txt]]
  puts "closing round $round: $result"
  if {[dict get $result misses] == 0} {
    break
  }
  if {[dict exists $result violations] && [dict get $result violations] > 0} {
    error "closing: round $round left [dict get $result violations] router violations"
  }
  if {$round > $max_rounds} {
    error "closing: [dict get $result misses] misses left after $max_rounds rounds"
  }
  incr changed_rounds
  run_session flow/lib/extract.tcl ODB=$build/5_closing.odb SPEF=$build/5_closing_CORNER.spef
}
if {$changed_rounds == 0} {
  copy_repaired
}

set stream [open $dir/summary.txt w]
puts $stream [format "%-24s %10d" "closing rounds" $changed_rounds]
puts $stream [format "%-24s %10.3f" "setup wns (ns)" [dict get $result setup]]
puts $stream [format "%-24s %10.3f" "hold wns (ns)" [dict get $result hold]]
close $stream
puts [exec cat $dir/summary.txt]
