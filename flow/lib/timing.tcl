# ==============================================================================
# timing.tcl
# Timing of one stage at one corner in one mode
# ==============================================================================

source flow/lib/common.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)
set stage  $::env(STAGE)
set dir    $build/reports/$stage
file mkdir $dir

# One corner and one mode per session, as sign-off reads them, with the same
# variables for the SDC
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   $kit(role,$corner)
set ::env(SIGNOFF_MODE)   $mode
if {$stage ni {floorplan place}} {
  set ::clock_tree_built 1
}

read_physical
read_timing [list $corner]
read_db $::env(ODB)
set_estimate_rc [list $corner]
derate_macros $corner
set sdc [expr {$mode eq "flow" ? $::env(SDC) : "constraints/$level/$mode.sdc"}]

# The constraints are read on the stage's wires, so that the ports' reference
# pin is the one that at_mean_arrival chooses on them (read_extraction)
set stem $build/[file rootname [file tail $::env(ODB)]]
if {[file exists ${stem}_$corner.spef]} {
  read_extraction $stem [list $corner] $sdc
  set parasitics [expr {[string match *_global [file tail $stem]] ? "global route" : "extracted"}]
} else {
  estimate_parasitics -placement
  read_constraints $sdc
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set name $dir/${mode}_$corner
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $name.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $name.hold.rpt
foreach {label through} $design(report_paths) {
  report_checks -path_delay max -through [get_pins $through] -fields {slew cap fanout} -digits 3 >> $name.paths.rpt
}

set stream [open $dir/summary_${mode}_$corner.txt w]
puts $stream [format "%-8s %-14s %9.3f %10.3f %9.3f %10.3f  (%s)" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] $parasitics]
foreach {label through} $design(report_paths) {
  set path [lindex [find_timing_paths -path_delay max -through [get_pins $through]] 0]
  if {$path ne ""} {
    puts $stream [format "  %-40s %9.3f" $label [sta::time_sta_ui [$path slack]]]
  }
}
close $stream
