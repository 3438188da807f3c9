# ==============================================================================
# flat_timing_export.tcl
# Top netlist and estimated parasitics for flat timing
# ==============================================================================

# Run from the project root in openroad, for a top without a final netlist,
# once per corner, with LEVEL, BUILD, KIT, NUM_THREADS, EXTRA_LEFS, EXTRA_LIBS,
# ODB, CORNER and OUT set. Writes OUT/LEVEL.v, OUT/LEVEL_CORNER.spef and
# OUT/source.txt, which names the database.

source flow/lib/common.tcl

set corner $::env(CORNER)
set out    $::env(OUT)
file mkdir $out

read_physical
read_timing [list $corner]
read_db $::env(ODB)
set_estimate_rc [list $corner]

write_verilog $out/$level.v
estimate_parasitics -placement -spef_file $out/${level}_$corner.spef

set stream [open $out/source.txt w]
puts $stream $::env(ODB)
close $stream
puts "flat_timing_export: $level.v and $corner placement-estimate SPEF from $::env(ODB)"
