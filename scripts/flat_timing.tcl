# ==============================================================================
# flat_timing.tcl
# Flat timing of the top with its partitions
# ==============================================================================

# Run from the project root in sta, one session per corner and mode:
#   CORNER=ss_100C_1v60 MODE=func sta -no_init -exit scripts/flat_timing.tcl
# PARTITION_NETLIST and TOP_NETLIST replace the build's netlists. TOP_BUILD
# names another build folder of the top (an ECO), and OUT the report folder.

set top        pixel_periphery
set partition  column_group
set instances  {u_group0 u_group1 u_group2 u_group3 u_group4 u_group5 u_group6 u_group7}
set corner     $::env(CORNER)
set mode       $::env(MODE)
set out        [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks/flat_timing"}]
set top_build  [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/$top"}]
set kit_file   [expr {[info exists ::env(KIT)] ? "$::env(KIT)/setup.tcl" : "build/kit/setup.tcl"}]
file mkdir $out

proc fail {message} {
  puts "FAIL  flat $::mode $::corner: $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  return $path
}

source [need $kit_file]

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

set partition_netlist [expr {[info exists ::env(PARTITION_NETLIST)] ? $::env(PARTITION_NETLIST) : "build/$partition/6_final.v"}]
set partition_spef    build/$partition/6_final_$corner.spef

# Before the top has a final netlist, its latest database is written out with
# estimated parasitics by flat_timing_export.tcl. The export must come from
# the newest of the top's databases, or it would time an old placement.
if {[info exists ::env(TOP_NETLIST)]} {
  set top_netlist $::env(TOP_NETLIST)
  set top_spef    ""
  set top_stage   "given"
} elseif {[file isfile $top_build/6_final.v]} {
  set top_netlist $top_build/6_final.v
  set top_spef    $top_build/6_final_$corner.spef
  set top_stage   "final"
} else {
  set databases [lsort -command {apply {{a b} {expr {[file mtime $b] - [file mtime $a]}}}} \
    [glob -nocomplain $top_build/3_place.odb $top_build/4_cts.odb $top_build/5_route.odb]]
  if {![llength $databases]} {
    fail "the top has neither a final netlist nor a placed database"
  }
  set newest [lindex $databases 0]
  set top_netlist [need $out/$top.v]
  set top_spef    [need $out/${top}_$corner.spef]
  set stream      [open [need $out/source.txt]]
  set source      [string trim [read $stream]]
  close $stream
  if {$source ne $newest || [file mtime $top_netlist] < [file mtime $newest] || [file mtime $top_spef] < [file mtime $newest]} {
    fail "$out holds an export of $source, not of the newest database $newest"
  }
  set top_stage [file rootname [file tail $newest]]
}
need $partition_netlist
need $top_netlist

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_liberty [need $kit(lib,$corner)]
foreach macro $kit(macros) {
  read_liberty [need $kit(lib,$macro,$corner)]
}

# ------------------------------------------------------------------------------
# Link
# ------------------------------------------------------------------------------

read_verilog $partition_netlist
read_verilog $top_netlist
if {[catch {link_design $top} message]} {
  fail "link_design: $message"
}

# A partition left as a black box would drop every path through it and still
# give clean slack, so each instance must hold the partition's cells.
set unlinked {}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || ![llength [get_cells -quiet $instance/*]]} {
    lappend unlinked $instance
  }
}
if {[llength $unlinked]} {
  fail "[join $unlinked {, }] not linked to the $partition netlist $partition_netlist"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A final netlist always comes with its SPEF, so a missing one is a failure.
# Only the exported top runs on estimated parasitics.
set notes {}
need $partition_spef
if {$top_spef ne ""} {
  read_spef [need $top_spef]
}
foreach instance $instances {
  read_spef -path $instance $partition_spef
}
switch $top_stage {
  final {
    set parasitics "extracted"
  }
  given {
    set parasitics "top netlist $top_netlist without parasitics, partitions extracted"
  }
  default {
    set parasitics "top from $top_stage (placement estimate), partitions extracted"
    lappend notes "the top has no routed SPEF, so its wires are estimated and this result is placement-level"
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   $kit(role,$corner)
set ::env(SIGNOFF_MODE)   $mode
if {$top_stage ni {3_place given}} {
  set ::clock_tree_built 1
}

# SRAM derates as the flow's report sessions set them, before the SDC so
# that its own derates win
set late  [expr {$kit(role,$corner) eq "slow" ? $kit(sram_late) : 1.10}]
set early [expr {$kit(role,$corner) eq "fast" ? $kit(sram_early) : 0.90}]
foreach macro $kit(macros) {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -late  -cell_delay $late  $cells
    set_timing_derate -early -cell_delay $early $cells
  }
}

set sdc constraints/$top/$mode.sdc
need $sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed} {
  fail "reading $sdc: $message"
}
if {[regexp -line {^.*(not found|no valid objects).*$} $output line]} {
  fail "reading $sdc: $line"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set name $out/${mode}_$corner
file delete -force $name.boundary.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $name.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $name.hold.rpt

# Boundary pins of the partitions, the clock left out
set boundary(into)   {}
set boundary(out_of) {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "input" && [get_name $pin] ne "clk_core"} {
      lappend boundary(into) $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend boundary(out_of) $pin
    }
  }
}

set crossing {}
foreach side {into out_of} {
  if {![llength $boundary($side)]} {
    fail "no partition pin found for paths [string map {_ { }} $side] the partitions"
  }
  foreach delay {max min} {
    report_checks -path_delay $delay -through $boundary($side) -group_path_count 5 \
      -fields {slew cap fanout} -digits 3 >> $name.boundary.rpt
    set path [lindex [find_timing_paths -path_delay $delay -through $boundary($side)] 0]
    if {$path eq ""} {
      fail "no constrained $delay path [string map {_ { }} $side] the partitions"
    }
    dict set crossing $side $delay [sta::time_sta_ui [$path slack]]
    dict set crossing $side $delay,pin [get_full_name [[$path path] pin]]
  }
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

puts ""
puts "flat $top $mode $corner, parasitics: $parasitics"
foreach note $notes {
  puts "note: $note"
}
puts [format "%-24s %9s %10s %9s %10s" "" "setup" "setup tns" "hold" "hold tns"]
puts [format "%-24s %9.3f %10.3f %9.3f %10.3f" "all paths" $setup_wns $setup_tns $hold_wns $hold_tns]
foreach side {into out_of} {
  puts [format "%-24s %9.3f %10s %9.3f %10s   setup at %s, hold at %s" \
    "[string map {_ { }} $side] partitions" [dict get $crossing $side max] "" [dict get $crossing $side min] "" \
    [dict get $crossing $side max,pin] [dict get $crossing $side min,pin]]
}

set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 ? "PASS" : "FAIL"}]
switch $top_stage {
  final   { set level "" }
  given   { set level ", top without parasitics" }
  default { set level ", placement-level" }
}
puts "$verdict  flat $mode $corner: setup [format %.3f $setup_wns] ns, hold [format %.3f $hold_wns] ns$level"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
