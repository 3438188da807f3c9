# ==============================================================================
# view_derate_gap.tcl
# Hold arcs of the partition's inputs with and without the derates
# ==============================================================================

# A probe that no make target runs. Run from the project root in OpenROAD on
# the partition's final database, with the level's stage environment (make -n
# column_group-views shows it):
#   KIT=build/kit LEVEL=column_group BUILD=build/column_group \
#   SDC=constraints/column_group/flow.sdc EXTRA_LIBS="" EXTRA_LEFS="" \
#   openroad -no_init -exit scripts/view_derate_gap.tcl
# CORNER names the corner (ff_n40C_1v95 unless set). It reads the views'
# constraints (build/column_group/views.sdc), times every data input from an
# input delay of 0 against clk_core with no uncertainty, so that each
# input's hold slack is minus its hold arc, and prints for each input the
# slack with the constraints' derates, with a 70 ps slew at the clock pin
# (the top's), and with the derates set to 1, which is what OpenROAD's
# write_timing_model puts into the view (col_data[11] at ff: 0.514 ns in
# both). "gap" is the arc that the derates add, "slew" what the clock pin's
# slew adds.

source flow/lib/common.tcl
set ::clock_tree_built 1
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ff_n40C_1v95"}]
read_physical
read_timing [list $corner]
read_db $build/6_final.odb
derate_macros $corner
read_spef $build/6_final_$corner.spef
read_sdc $build/views.sdc
set_clock_uncertainty 0 [all_clocks]

set inputs {}
foreach port [get_ports * -filter "direction==input"] {
  set name [get_full_name $port]
  if {![string match clk_* $name]} {
    lappend inputs $name
    set_input_delay 0 -clock clk_core $port
  }
}

proc hold_slack {name} {
  set path [lindex [find_timing_paths -path_delay min -from [get_ports $name] -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

foreach name $inputs {
  set derated($name) [hold_slack $name]
}
set_input_transition 0.07 [get_ports clk_core]
foreach name $inputs {
  set slewed($name) [hold_slack $name]
}
set_input_transition 0 [get_ports clk_core]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach name $inputs {
  set plain($name) [hold_slack $name]
}

set timed 0
set worst 0.0
foreach name $inputs {
  if {$derated($name) eq "" || $plain($name) eq ""} {
    puts "view_derate_gap: $name has no hold path"
    continue
  }
  set gap  [expr {$plain($name) - $derated($name)}]
  set slew [expr {$derated($name) - $slewed($name)}]
  puts [format "view_derate_gap: %-20s arc derated %.3f plain %.3f gap %.3f slew %.3f" \
    $name [expr {-$derated($name)}] [expr {-$plain($name)}] $gap $slew]
  set worst [expr {max($worst, $gap + $slew)}]
  incr timed
}
puts [format "view_derate_gap: %d of %d inputs timed at %s, largest gap with slew %.3f ns" \
  $timed [llength $inputs] $corner $worst]
