# ==============================================================================
# reset_clear.tcl
# Register-reset clear of the mask to the merge inputs
# ==============================================================================

# A register reset clears GROUP_MASK, and the cleared mask must judge the hits
# presented from the core cycle that begins at the asserting edge. That path
# runs through the mask registers' clear-to-output arc, which OpenSTA leaves
# out unless clear arcs are enabled, so sign-off's slack check does not see it.
source flow/lib/common.tcl
set corner $::env(CORNER)
load_stage $build/6_final.odb [list $corner]
read_spef $build/6_final_$corner.spef
read_constraints constraints/pixel_periphery/func.sdc
# CLEAR_ARCS=0 leaves them out, the case that must fail
set sta_preset_clear_arcs_enabled [expr {[info exists ::env(CLEAR_ARCS)] ? $::env(CLEAR_ARCS) : 1}]

set dir $build/reports/final
file mkdir $dir
set report $dir/reset_clear_$corner.rpt
set masks  [get_pins -hierarchical group_mask*_reg/Q]
set sync   [get_cells -hierarchical u_reg_reset.u_sync.*]
# OpenSTA matches the bus bit in these names unescaped; the escaped pattern
# of the first version found no pin, which only a final database showed
# (run eco-r5). Each list must find its 16 pins.
set inputs [concat [get_pins -hierarchical {u_merge.g_group*.g_lane*.valid[0]_reg/D}] \
                   [get_pins -hierarchical u_merge.g_group*.g_lane*.u_input_gate.u_cell/GATE]]
if {[llength $inputs] != 32 || [llength $masks] != 8 || [llength $sync] == 0} {
  puts "FAIL  reset clear $corner: [llength $masks] mask outputs, [llength $sync] reset synchronizer cells and [llength $inputs] merge inputs found, against 8, at least 1 and 32"
  exit 1
}
report_checks -path_delay [expr {$::env(CORNER) eq "ff_n40C_1v95" ? "min" : "max"}] \
  -from $sync -through $masks -to $inputs -group_path_count 16 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report

set paths [find_timing_paths -path_delay [expr {$::env(CORNER) eq "ff_n40C_1v95" ? "min" : "max"}] \
  -from $sync -through $masks -to $inputs -group_path_count 100 -endpoint_path_count 1]
set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$worst eq ""} {
  puts "FAIL  reset clear $corner: no path from the mask registers to the merge inputs"
  exit 1
}
puts [format "%s  reset clear %s: %d paths, worst slack %.3f ns" [expr {$worst >= 0 ? "PASS" : "FAIL"}] \
  $corner [llength $paths] $worst]
