# ==============================================================================
# partition_input_hold.tcl
# Hold slack at the top's partition input pins, read on the partition views
# ==============================================================================

# Run from the project root in OpenROAD on the top's final database, with the
# level's stage environment (make -n pixel_periphery-views shows it):
#   CORNERS="ff_n40C_1v95" SDC_FILE=constraints/pixel_periphery/func.sdc \
#   LEVEL=pixel_periphery BUILD=build/pixel_periphery ... \
#   openroad -no_init -exit scripts/partition_input_hold.tcl
# CORNERS names the corners loaded in the one session, SDC_FILE the
# constraints (the flow's or a sign-off mode's). It prints the hold slack of
# every partition input pin under LIMIT ns (0.1 unless set), worst first, so
# that a session with one corner and a session with all three can be compared
# on the same pins.

source flow/lib/common.tcl
set ::clock_tree_built 1
set corners $::env(CORNERS)
set limit   [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.1}]
read_physical
read_timing $corners
read_db $build/6_final.odb
foreach corner $corners {
  derate_macros $corner
  if {[llength $corners] > 1} {
    read_spef -corner $corner $build/6_final_$corner.spef
  } else {
    read_spef $build/6_final_$corner.spef
  }
}
set sdc_mode [expr {[string match *flow.sdc $::env(SDC_FILE)] ? "flow" : [file rootname [file tail $::env(SDC_FILE)]]}]
read_sdc $::env(SDC_FILE)

set rows {}
foreach path [find_timing_paths -path_delay min -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] ne $design(group_master)} {
    continue
  }
  lappend rows [list [get_full_name $pin] [get_property $path slack]]
}
foreach row [lsort -real -index 1 $rows] {
  puts [format "partition_input_hold: %s %.3f ns" {*}$row]
}
puts "partition_input_hold: [llength $rows] partition input pins under $limit ns with corners $corners and [file tail $::env(SDC_FILE)]"
