# ==============================================================================
# handoff_sdc.tcl
# Mode constraints written out on the final database
# ==============================================================================

source flow/lib/common.tcl
set mode $::env(MODE)
set out  $::env(OUT)
set ::clock_tree_built 1

# Every corner with its extraction is loaded before the SDC, so that each port
# budget names the register nearest the mean clock arrival at all corners,
# from the same wires that sign-off extracts.
read_physical
read_timing $kit(corners)
read_db $build/6_final.odb
foreach corner $kit(corners) {
  read_spef -corner $corner $build/6_final_$corner.spef
}
read_constraints constraints/$level/$mode.sdc

write_sdc -no_timestamp $out.written

# ------------------------------------------------------------------------------
# Library names
# ------------------------------------------------------------------------------

# The SRAM derates name the flow's own copy of each SRAM library, one per
# corner. They are written once against the cell in any library, so that the
# file reads with the kit's own SRAM views.
set source [open $out.written]
set target [open $out w]
puts $target "# $level, $mode mode: constraints/$level/$mode.sdc as read on the final database"
puts $target "# Written by flow/lib/handoff_sdc.tcl. Port budgets refer to a register clock pin."
set seen {}
foreach line [split [read $source] "\n"] {
  set line [regsub {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/"]
  if {[string match set_timing_derate* $line]} {
    if {$line in $seen} {
      continue
    }
    lappend seen $line
  }
  puts $target $line
}
close $source
close $target
file delete $out.written

set text [exec cat $out]
puts "handoff_sdc: $level $mode, [llength [all_clocks]] clocks, [regexp -all -line {^set_(input|output)_delay} $text] port delays"
