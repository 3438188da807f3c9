# ==============================================================================
# repair.tcl
# Repair rounds of the ECO, named apart from the release's
# ==============================================================================

# The release's rounds named their antenna diodes ANTENNA_<round>_<n>, and a
# round that removes diodes renames the others to that pattern. Rounds of the
# ECO named 2, 3 and on met those names (run eco-r2, a crash in
# repair_antennas), so after the first round, which applies the ECO, they are
# named e2, e3 and on. Each runs in a session of its own, as in the top's
# repair stage.
source flow/lib/common.tcl
set dir $build/reports/repair
file mkdir $dir
set log_file $build/logs/5_repair_rounds.log
close [open $log_file w]

proc round_session {args} {
  global log_file
  if {[catch {exec env {*}$args openroad -no_init -exit flow/lib/repair_round.tcl >> $log_file 2>@1} message]} {
    puts [exec tail -30 $log_file]
    error "repair round stopped: $message"
  }
}

set labels {1 e2 e3 e4 e5 e6 e7 e8}
set done {}
foreach label $labels {
  round_session ROUND=$label
  set result [dict create {*}[exec cat $dir/round_$label.txt]]
  puts [format "repair round %s: %d misses before, %d partition input hold misses, %d sized, %d split, %d buffered, %d nets routed again, %d router violations" \
    $label [dict get $result misses] [dict get $result partition_misses] [dict get $result sized] \
    [dict get $result split] [dict get $result buffered] [dict get $result changed] [dict get $result violations]]
  lappend done $label
  if {[dict get $result changed] == 0} {
    break
  }
  if {[catch {exec env ODB=$build/5_repair.odb SPEF=$build/5_repair_CORNER.spef \
        openroad -no_init -exit flow/lib/extract.tcl >> $log_file 2>@1} message]} {
    error "extraction stopped: $message"
  }
}

# What is left, on the last extraction
round_session ROUND=check
set result [dict create {*}[exec cat $dir/round_check.txt]]
set stream [open $dir/summary.txt w]
puts $stream [format "%-24s %10s" "repair rounds" [join $done ","]]
foreach {label key format} {
  "router violations"       violations     %10d
  "antenna nets"            antenna_nets   %10d
  "slew and cap misses"     misses         %10d
  "partition hold misses"   partition_misses %10d
  "setup wns (ns)"          setup          %10.3f
  "hold wns (ns)"           hold           %10.3f
} {
  puts $stream [format "%-24s $format" $label [dict get $result $key]]
}
close $stream
puts [exec cat $dir/summary.txt]
