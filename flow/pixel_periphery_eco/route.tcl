# ==============================================================================
# route.tcl
# Routing settings of the group mask ECO
# ==============================================================================

# The ECO is repaired and routed with the top's own rules
source flow/pixel_periphery/route.tcl
