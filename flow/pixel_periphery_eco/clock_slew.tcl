# ==============================================================================
# clock_slew.tcl
# Register clock slew rule of the ECO
# ==============================================================================

# The ECO is repaired and routed with the top's own rules
source flow/pixel_periphery/clock_slew.tcl
