# ==============================================================================
# routed_check.tcl
# Setup and hold on the extracted wires, flow mode
# ==============================================================================

# Sourced by the final stage once both corners' extraction is read. Run alone
# it loads the final database (ODB, default the level's), and EXTRA_SDC adds
# constraints on top of the flow SDC, for a case that must fail. Setup is
# timed in flow mode, so it also covers the scan_en multicycle path that
# sign-off's modes hold by case analysis.
if {![info exists dir]} {
  source flow/lib/common.tcl
  set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/6_final.odb"}]
  load_stage $odb
  read_extraction [file rootname $odb] $optimize_corners
  if {[info exists ::env(EXTRA_SDC)]} {
    read_constraints $::env(EXTRA_SDC)
  }
  set dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/reports/final"}]
  file mkdir $dir
}

report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout input_pin} -digits 3 > $dir/hold.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pin} -digits 3 > $dir/setup.rpt
set hold  [sta::worst_slack -min]
set setup [sta::worst_slack -max]

# scan_en paths
set scan_en [get_ports -quiet scan_en]
if {[llength $scan_en] != 1} {
  error "routed check: no scan_en port"
}
report_checks -path_delay max -from $scan_en -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 3 > $dir/scan_en_setup.rpt
set scan_en_paths [find_timing_paths -path_delay max -from $scan_en -group_path_count 1]
if {![llength $scan_en_paths]} {
  error "routed check: no timed path from scan_en"
}
set scan_en_setup [get_property [lindex $scan_en_paths 0] slack]

set stream [open $dir/summary.txt w]
puts $stream [format "%-24s %10.3f" "setup wns (ns)" $setup]
puts $stream [format "%-24s %10.3f" "scan_en setup wns (ns)" $scan_en_setup]
puts $stream [format "%-24s %10.3f" "hold wns (ns)" $hold]
close $stream
puts [exec cat $dir/summary.txt]

set misses {}
if {$setup < 0} {
  lappend misses [format "setup %.3f ns" $setup]
}
if {$scan_en_setup < 0} {
  lappend misses [format "scan_en setup %.3f ns" $scan_en_setup]
}
if {$hold < 0} {
  lappend misses [format "hold %.3f ns" $hold]
}
if {[llength $misses]} {
  puts "FAIL  routed check: [join $misses {, }]"
  error "routed slack: [join $misses {, }]"
}
puts "PASS  routed check"
