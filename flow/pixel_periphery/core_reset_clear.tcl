# ==============================================================================
# core_reset_clear.tcl
# Core reset clear of the register bridge into clk_reg
# ==============================================================================

# The synchronized core reset clears the bridge's ready and response
# registers, which the AXI slave samples on clk_reg. That path runs through
# their clear-to-output arcs, which OpenSTA leaves out unless clear arcs are
# enabled, so neither sign-off nor the flow times it. Setup is checked at the
# slow corner and hold at the fast one, on the final extraction.
source flow/lib/common.tcl
set corner $::env(CORNER)
set odb    [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/6_final.odb"}]
load_stage $odb [list $corner]
read_spef [file rootname $odb]_$corner.spef
read_constraints constraints/pixel_periphery/func.sdc

# CLEAR_ARCS=0 leaves them out, the case that must fail
set sta_preset_clear_arcs_enabled [expr {[info exists ::env(CLEAR_ARCS)] ? $::env(CLEAR_ARCS) : 1}]
set delay [expr {$corner eq "ff_n40C_1v95" ? "min" : "max"}]
set check [expr {$delay eq "min" ? "hold" : "setup"}]

set dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/reports/final"}]
file mkdir $dir
set report $dir/core_reset_clear_$corner.rpt

# Synthesis names the bridge's registers after the top's nets they drive.
# Each of the four must be found.
set sync     [get_cells -quiet u_core_reset.*_reg]
set outputs  {}
set counts   {}
foreach register {core_ready response_pulse response_error response_data} {
  set pins [get_pins -quiet "${register}*_reg/Q"]
  lappend counts "$register [llength $pins]"
  set outputs [concat $outputs $pins]
}
set captures [all_registers -clock clk_reg -data_pins]
if {![llength $sync] || [lsearch -glob $counts "* 0"] >= 0 || ![llength $captures]} {
  puts "FAIL  core reset clear $corner: [llength $sync] synchronizer cells, outputs found ([join $counts {, }]), [llength $captures] clk_reg data pins"
  exit 1
}

report_checks -path_delay $delay -from $sync -through $outputs -to $captures \
  -group_path_count 40 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $report
set paths [find_timing_paths -path_delay $delay -from $sync -through $outputs -to $captures \
  -group_path_count 1000 -endpoint_path_count 1]
set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$worst eq ""} {
  puts "FAIL  core reset clear $corner: no path from the core reset synchronizer through the bridge registers to clk_reg"
  exit 1
}
puts [format "%s  core reset clear %s: %s, %d endpoints (%s), worst slack %.3f ns" \
  [expr {$worst >= 0 ? "PASS" : "FAIL"}] $corner $check [llength $paths] [join $counts {, }] $worst]
exit [expr {$worst >= 0 ? 0 : 1}]
