# ==============================================================================
# prepare.tcl
# Release database as the start of the ECO
# ==============================================================================

# The repair rounds work on a database without fill, as the top's own repair
# stage does, and the final stage fills it again.
source flow/lib/common.tcl
read_physical
read_db $::env(RELEASE)/6_final.odb
remove_fillers
write_db $build/5_eco_start.odb
write_def $build/5_eco_start.def
