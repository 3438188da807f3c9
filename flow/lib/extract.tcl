# ==============================================================================
# extract.tcl
# Parasitics of one routed database, in a session of its own
# ==============================================================================

# extract_parasitics drops the router's min-area patches from the database in
# memory, so a stage that goes on with its database extracts in a session of
# its own. SPEF names the output, with CORNER in place of each corner's name.
source flow/lib/common.tcl
read_physical
read_db $::env(ODB)
foreach corner $kit(corners) {
  extract_parasitics -ext_model_file $kit(rcx,$corner)
  write_spef [string map [list CORNER $corner] $::env(SPEF)]
}
