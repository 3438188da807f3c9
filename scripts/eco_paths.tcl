# ==============================================================================
# eco_paths.tcl
# Worst paths through the ECO's cells
# ==============================================================================

source flow/lib/common.tcl
set corner $::env(CORNER)
load_stage $build/6_final.odb [list $corner]
read_spef $build/6_final_$corner.spef
read_constraints constraints/pixel_periphery/func.sdc

set cells [concat [get_cells -quiet eco_*] [get_cells -quiet -hierarchical *group_mask*_reg] \
                  [get_cells -quiet -hierarchical *mask_pending_reg]]
if {![llength $cells]} {
  puts "eco paths $corner: no cell of the ECO found"
  exit 1
}
set delay [expr {$corner eq "ff_n40C_1v95" ? "min" : "max"}]
set dir $build/reports/final
file mkdir $dir
report_checks -path_delay $delay -through $cells -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $dir/eco_paths_$corner.rpt
set paths [find_timing_paths -path_delay $delay -through $cells -group_path_count 1000 -endpoint_path_count 1]
set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$worst eq ""} {
  puts "eco paths $corner: no path through the ECO's [llength $cells] cells"
  exit 1
}
puts [format "eco paths %s: %d cells, %d endpoints, worst %s slack %.3f ns" \
  $corner [llength $cells] [llength $paths] $delay $worst]
