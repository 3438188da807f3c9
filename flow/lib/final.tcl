# ==============================================================================
# final.tcl
# Fill, checks, final database, netlist and parasitics
# ==============================================================================

source flow/lib/common.tcl
load_stage $build/5_repair.odb
set dir $build/reports/final
file mkdir $dir

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $kit(fill_cells)
global_connect
check_placement -verbose
foreach net {vccd1 vssd1} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $kit(fill_cells) $kit(tap_cell) $kit(endcap_cell)] $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

foreach corner $kit(corners) {
  extract_parasitics -ext_model_file $kit(rcx,$corner)
  write_spef $build/6_final_$corner.spef
}

# ------------------------------------------------------------------------------
# Routed hold check
# ------------------------------------------------------------------------------

# Hold is checked on the extracted wires of the slow and fast corners. A miss
# here stops the flow before the layout and views are written.
foreach corner $optimize_corners {
  read_spef -corner $corner $build/6_final_$corner.spef
}
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout input_pin} -digits 3 > $dir/hold.rpt
set hold [sta::worst_slack -min]
set stream [open $dir/summary.txt w]
puts $stream [format "%-24s %10.3f" "setup wns (ns)" [sta::worst_slack -max]]
puts $stream [format "%-24s %10.3f" "hold wns (ns)" $hold]
close $stream
puts [exec cat $dir/summary.txt]
if {$hold < 0} {
  error [format "routed hold slack %.3f ns" $hold]
}

