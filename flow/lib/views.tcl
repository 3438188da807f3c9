# ==============================================================================
# views.tcl
# Abstract LEF and one Liberty view per corner
# ==============================================================================

source flow/lib/common.tcl
set views $build/views
file mkdir $views
set ::clock_tree_built 1

# Without CORNER the session writes the LEF and the views' SDC, which is the
# flow SDC without driving cells. With CORNER it writes that corner's
# Liberty, alone in its session so that no other corner leaks into it.
if {![info exists ::env(CORNER)]} {
  load_stage $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design(top).lef
  write_sdc -no_timestamp $build/views_full.sdc
  set source [open $build/views_full.sdc]
  set target [open $build/views.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  exit
}

set corner $::env(CORNER)
read_physical
read_timing [list $corner]
read_db $build/6_final.odb
derate_macros $corner
read_spef $build/6_final_$corner.spef
read_sdc $build/views.sdc
write_timing_model -library_name $design(top)_$corner -cell_name $design(top) $views/$design(top)_$corner.lib
