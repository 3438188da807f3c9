# ==============================================================================
# constraint_order.tcl
# Port slacks with the constraints read before and after the extraction
# ==============================================================================

# A probe that no make target runs. load_stage reads a level's constraints
# before any wire, so the reference pin that at_mean_arrival chooses for the
# port delays comes from unloaded timing; the flow's rounds and checks read
# them again after the extraction (read_extraction). This probe loads a
# level's final database with load_stage, reads the final extraction of
# every corner, takes the worst setup and hold slack through each port, reads
# the constraints again, and prints how far each moved. Run from the project root, for example on the partition:
#   KIT=build/kit LEVEL=column_group BUILD=build/column_group \
#   SDC=constraints/column_group/flow.sdc NUM_THREADS=2 EXTRA_LIBS="" EXTRA_LEFS="" \
#   openroad -no_init -exit scripts/constraint_order.tcl

source flow/lib/common.tcl
set corners $kit(corners)
load_stage $build/6_final.odb $corners
foreach corner $corners {
  read_spef -corner $corner $build/6_final_$corner.spef
}

proc port_slacks {} {
  set result {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string match clk_* $name]} {
      continue
    }
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -through $port -group_path_count 1]
      if {[llength $paths]} {
        dict set result [list $name $delay] [get_property [lindex $paths 0] slack]
      }
    }
  }
  return $result
}

set before [port_slacks]
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
read_constraints $::env(SDC)
set after [port_slacks]
if {[dict size $before] == 0 || [dict size $before] != [dict size $after]} {
  error "port slacks: [dict size $before] before, [dict size $after] after"
}
puts [format "worst slack: setup %.4f ns before, %.4f after; hold %.4f before, %.4f after" \
  $setup_before [sta::worst_slack -max] $hold_before [sta::worst_slack -min]]
foreach delay {max min} {
  set worst_before 1e9
  set worst_after  1e9
  set loss 0
  set loss_port -
  set gain 0
  dict for {key slack} $before {
    if {[lindex $key 1] ne $delay} {
      continue
    }
    set new [dict get $after $key]
    set worst_before [expr {min($worst_before, $slack)}]
    set worst_after  [expr {min($worst_after, $new)}]
    set change [expr {$new - $slack}]
    if {$change < $loss} {
      set loss $change
      set loss_port [lindex $key 0]
    }
    set gain [expr {max($gain, $change)}]
  }
  puts [format "%s: worst port slack %.4f ns before, %.4f after; largest loss %.4f (%s), largest gain %.4f" \
    $delay $worst_before $worst_after $loss $loss_port $gain]
}
