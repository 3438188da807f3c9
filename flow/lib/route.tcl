# ==============================================================================
# route.tcl
# Global route, repair, antennas and detailed route
# ==============================================================================

source flow/lib/common.tcl
load_stage $build/4_cts.odb
use_cells data
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
set dir $build/reports/route
file mkdir $dir

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal $design(min_route_layer)-$design(max_route_layer) \
  -clock $design(min_clock_layer)-$design(max_route_layer)
set_global_routing_layer_adjustment $design(min_route_layer)-$design(max_route_layer) $design(route_adjust)
# Gcells at the bank's pins read as full, so global routing may end with a
# few overflows there. The stage is judged by the detailed router's
# violations instead.
global_route -congestion_report_file $dir/congestion.rpt -allow_congestion

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $kit(margin,grt) -repair_tns 100

use_cells hold
repair_timing -hold -hold_margin 0.02 -setup_margin 0.0
use_cells data

detailed_placement
check_placement -verbose

# Incremental global routing refuses to start on a congested result, so the
# repaired placement is routed again from scratch
global_route -allow_congestion

estimate_parasitics -global_routing
stage_reports grt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -allow_congestion
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

write_db $build/5_route_global.odb

# Turned, the bank's met4 pins lie across met4's routing direction, and
# wires that end on them leave slivers (NS Metal). A via from met3 inside
# the pin avoids them.
detailed_route -output_drc $dir/drc.rpt -droute_end_iter 12 -verbose 1 \
  -via_in_pin_bottom_layer met3 -via_in_pin_top_layer met4

set violations [detailed_route_num_drvs]
check_antennas -report_file $dir/antenna.rpt
set stream [open $dir/summary.txt w]
puts $stream [format "%-24s %10d" "router violations" $violations]
close $stream

write_db $build/5_route.odb
write_def $build/5_route.def

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

foreach corner $kit(corners) {
  extract_parasitics -ext_model_file $kit(rcx,$corner)
  write_spef $build/5_route_$corner.spef
}
