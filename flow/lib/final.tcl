# ==============================================================================
# final.tcl
# Fill, checks, final database, netlist and parasitics
# ==============================================================================

source flow/lib/common.tcl
load_stage $build/5_closing.odb
set dir $build/reports/final
file mkdir $dir

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $kit(fill_cells)
global_connect
check_placement -verbose
foreach net {vccd1 vssd1} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $kit(fill_cells) $kit(tap_cell) $kit(endcap_cell)] $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

foreach corner $kit(corners) {
  extract_parasitics -ext_model_file $kit(rcx,$corner)
  write_spef $build/6_final_$corner.spef
}

# ------------------------------------------------------------------------------
# Routed timing check
# ------------------------------------------------------------------------------

# Setup and hold on the extracted wires of the slow and fast corners. A miss
# here stops the flow before the layout and views are written.
read_extraction $build/6_final $optimize_corners
source flow/lib/routed_check.tcl
