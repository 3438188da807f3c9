# ==============================================================================
# eco_inventory.tcl
# Cells of a database, with master and place
# ==============================================================================

source flow/lib/common.tcl
read_physical
read_db $::env(ODB)
set stream [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $stream [join [list [$inst getName] [$master getName] $x $y [$inst getOrient]] "\t"]
}
close $stream
