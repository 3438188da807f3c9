# ==============================================================================
# congestion_map.tcl
# Global-route congestion picture of a level
# ==============================================================================

# Run from the repository root with LEVEL, BUILD, KIT, EXTRA_LEFS, ODB and OUT:
#   QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/congestion_map.tcl
# The heat map exists only in a GUI session that has routed, so the database
# is routed again here with the stage's layers and adjustment.

source flow/lib/common.tcl
read_physical
read_db $::env(ODB)

set_routing_layers -signal $design(min_route_layer)-$design(max_route_layer) \
  -clock $design(min_clock_layer)-$design(max_route_layer)
set_global_routing_layer_adjustment $design(min_route_layer)-$design(max_route_layer) $design(route_adjust)
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}
global_route -allow_congestion

gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set die  [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($unit)}}]
save_image -area $area -width 2400 $::env(OUT)
exit
