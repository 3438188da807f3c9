# ============================================================================
# floorplan_signals_on_met5.tcl
# Wrong routing setting the floorplan check must reject
# ============================================================================

set design(max_route_layer) met5
