# ==============================================================================
# route.tcl
# Global route, repair, antennas and detailed route
# ==============================================================================

source flow/lib/common.tcl
load_stage $build/4_cts.odb
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
set dir $build/reports/route
file mkdir $dir

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal $design(min_route_layer)-$design(max_route_layer) \
  -clock $design(min_clock_layer)-$design(max_route_layer)
set_global_routing_layer_adjustment $design(min_route_layer)-$design(max_route_layer) $design(route_adjust)
global_route -congestion_report_file $dir/congestion.rpt

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $kit(margin,grt) -repair_tns 100

set blocked {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer] && [get_name $cell] ni $kit(hold_cells)} {
    lappend blocked $cell
  }
}
set_dont_use $blocked
repair_timing -hold -hold_margin 0.02 -setup_margin 0.0
unset_dont_use $blocked
set_dont_use $kit(dont_use)

detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
stage_reports grt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -bottom_routing_layer $design(min_route_layer) -top_routing_layer $design(max_route_layer) \
  -output_drc $dir/drc.rpt -droute_end_iter 64 -verbose 0

check_antennas -report_file $dir/antenna.rpt
write_db $build/5_route.odb

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

foreach corner $kit(corners) {
  extract_parasitics -ext_model_file $kit(rcx,$corner)
  write_spef $build/5_route_$corner.spef
}
