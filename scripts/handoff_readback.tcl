# ==============================================================================
# handoff_readback.tcl
# Timing of a hand-off set read back in sta
# ==============================================================================

# Run from the project root, one session per level, corner and mode:
#   LEVEL=pixel_periphery CORNER=ff_n40C_1v95 MODE=func HANDOFF=build/handoff \
#     sta -no_init -exit scripts/handoff_readback.tcl
# The set is read as a chip team would read it: the kit's Liberty, the SRAMs'
# own views, the partition's handed-off Liberty under the top, and the level's
# netlist, extraction and written constraints.

set level    $::env(LEVEL)
set corner   $::env(CORNER)
set mode     $::env(MODE)
set handoff  [expr {[info exists ::env(HANDOFF)] ? $::env(HANDOFF) : "build/handoff"}]
set kit_file [expr {[info exists ::env(KIT)] ? "$::env(KIT)/setup.tcl" : "build/kit/setup.tcl"}]

proc fail {message} {
  puts "FAIL  readback $::level $::mode $::corner: $message"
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
# Libraries and netlist
# ------------------------------------------------------------------------------

read_liberty [need $kit(lib,$corner)]
foreach macro $kit(macros) {
  read_liberty [need $kit(lib,$macro,$corner)]
}
if {$level eq "pixel_periphery"} {
  read_liberty [need $handoff/column_group/column_group_$corner.lib]
}

read_verilog [need $handoff/$level/$level.v]
if {[catch {link_design $level} message]} {
  fail "link_design: $message"
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

read_spef [need $handoff/$level/${level}_$corner.spef]

set sdc $handoff/$level/${level}_$mode.sdc
sta::redirect_string_begin
set failed [catch {read_sdc [need $sdc]} message]
set output [sta::redirect_string_end]
if {$failed} {
  fail "reading $sdc: $message"
}
if {[regexp -line {^.*(not found|no valid objects).*$} $output line]} {
  fail "reading $sdc: $line"
}

# Nets without parasitics would be timed as ideal wires
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "unparsed parasitic annotation report"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# Reset recovery and removal and clock gates are timed as sign-off times them
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Worst slack over every path group
proc worst {delay args} {
  set slack ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set value [sta::time_sta_ui [$path slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return "none"
  }
  return [format "%.3f" $slack]
}

set setup [worst max]
set hold  [worst min]
if {$setup eq "none" || $hold eq "none"} {
  fail "no constrained path"
}
set line [format "readback %s %s %s: setup %s ns, hold %s ns, %d unannotated drivers" \
  $level $mode $corner $setup $hold $unannotated]

# Paths between the two clocks, for the skew that the block allows at its pins
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {"clk_core" in $clocks && "clk_reg" in $clocks} {
  set core [all_registers -clock clk_core]
  set reg  [all_registers -clock clk_reg]
  append line [format ", clk_reg to clk_core setup %s ns hold %s ns, clk_core to clk_reg setup %s ns hold %s ns" \
    [worst max -from $reg -to $core] [worst min -from $reg -to $core] \
    [worst max -from $core -to $reg] [worst min -from $core -to $reg]]
}
puts $line
