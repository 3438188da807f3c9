# ==============================================================================
# netlist_json.tcl
# Synthesized netlist as bit-level JSON
# ==============================================================================

yosys -import

source $::env(KIT)/synth.tcl

read_liberty -lib -overwrite $kit(lib_map)
foreach lib $kit(macro_libs) {
  read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $::env(PARTITION_LIB)
read_verilog $::env(NETLIST)
hierarchy -top pixel_periphery
write_json $::env(JSON)
