# ==============================================================================
# eco.tcl
# Engineering changes on the pixel_periphery top
# ==============================================================================

# No engineering change has been made on this level.
