# ==============================================================================
# partition_hold.tcl
# Partition input hold rule of the ECO
# ==============================================================================

# The ECO is repaired and routed with the top's own rules
source flow/pixel_periphery/partition_hold.tcl
