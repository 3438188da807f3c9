# ==============================================================================
# route.tcl
# Global route, repair, antennas and detailed route
# ==============================================================================

source flow/lib/common.tcl

# ROUTE_FROM=global starts again from the stage's saved global route
# (5_route_global.odb), when only what follows it has changed.
set resume [expr {[info exists ::env(ROUTE_FROM)] && $::env(ROUTE_FROM) eq "global"}]
if {$resume} {
  load_stage $build/5_route_global.odb
} else {
  load_stage $build/4_cts.odb
}
use_cells data
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1
set dir $build/reports/route
file mkdir $dir

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Clock-gate subtrees are routed at default spacing. With the tree's double
# spacing, met1 access to the gate outputs beside the rails ended in four
# shorts to vccd1 that the router could not clear (run cg-r3).
set gated {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *lclkp_* [[$inst getMaster] getName]]} {
    lappend gated [[$inst findITerm GCLK] getNet]
  }
}
while {[llength $gated] > 0} {
  set gated [lassign $gated net]
  if {$net eq "NULL"} {
    continue
  }
  $net setNonDefaultRule NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *clkbuf_* [[$inst getMaster] getName]]} {
      lappend gated [[$inst findITerm X] getNet]
    }
  }
}

set_routing_layers -signal $design(min_route_layer)-$design(max_route_layer) \
  -clock $design(min_clock_layer)-$design(max_route_layer)
set_global_routing_layer_adjustment $design(min_route_layer)-$design(max_route_layer) $design(route_adjust)
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}

if {!$resume} {

# A level whose routes detour round congestion repairs slew below the limit
# first, on placement estimates. With global-route parasitics every repaired
# net is routed again at once, which on the pp-r6 tree database had not ended
# after an hour.
if {[info exists design(grt_slew_margin)]} {
  estimate_parasitics -placement
  repair_design -cap_margin 20 -slew_margin $design(grt_slew_margin)
  detailed_placement
  check_placement -verbose
}

# Gcells at the bank's pins read as full, so global routing may end with a
# few overflows there. The stage is judged by the detailed router's
# violations instead.
global_route -congestion_report_file $dir/congestion.rpt -allow_congestion

estimate_parasitics -global_routing
repair_design -cap_margin 20
repair_timing -setup -setup_margin $kit(margin,grt) -repair_tns 100

use_cells hold
repair_timing -hold -hold_margin 0.08 -setup_margin [hold_setup_margin grt]
use_cells data

detailed_placement
check_placement -verbose

# Incremental global routing refuses to start on a congested result, so the
# repaired placement is routed again from scratch. The report file is named
# again because a second call writes its markers to a stale file name.
global_route -congestion_report_file $dir/congestion_repaired.rpt -allow_congestion

estimate_parasitics -global_routing
stage_reports grt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Guides are shorter than the routes that follow them, so repair aims 30%
# below each ratio limit, or by the level's own margin.
set antenna_margin 30
if {[info exists design(antenna_margin)]} {
  set antenna_margin $design(antenna_margin)
}
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin $antenna_margin -allow_congestion
detailed_placement
check_placement -verbose
global_connect

# Global-route parasitics of each corner, for the per-mode reports
estimate_parasitics -global_routing -spef_file $build/5_route_global.spef
write_db $build/5_route_global.odb

}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# A turned SRAM's met4 pins are entered by a via3 from met3 at their centres,
# so via-in-pin is allowed on those two layers.
set route_options [list -output_drc $dir/drc.rpt -droute_end_iter 12 -verbose 1 \
  -via_in_pin_bottom_layer met3 -via_in_pin_top_layer met4]
detailed_route {*}$route_options
write_db $build/5_route_detailed.odb

# ------------------------------------------------------------------------------
# Post-route antennas
# ------------------------------------------------------------------------------

# Diodes are added to nets that still break a ratio and the router runs again.
# Each round starts again from thousands of violations, so it gets more
# passes than the first route (the pp-r6 rounds ended at 77, 117 and 141
# violations after 12).
# The incremental global route inside repair_antennas marks guides at the
# bank's pins as congested, and the router refuses such guides (DRT-0352), so
# the guides are written again unmarked. The router's own count decides.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  incr round
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set box    [$guide getBox]
      set layer  [$guide getLayer]
      set via    [$guide getViaLayer]
      set jumper [$guide isJumper]
      set term   [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set guide [odb::dbGuide_create $net $layer $via $box 0]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
  detailed_route {*}[lreplace $route_options 3 3 20]
}

set violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $dir/antenna.rpt]
set stream [open $dir/summary.txt w]
puts $stream [format "%-24s %10d" "router violations" $violations]
puts $stream [format "%-24s %10d" "antenna nets" $antenna_nets]
puts $stream [format "%-24s %10d" "antenna repair rounds" $round]
close $stream

write_db $build/5_route.odb
write_def $build/5_route.def

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

foreach corner $kit(corners) {
  extract_parasitics -ext_model_file $kit(rcx,$corner)
  write_spef $build/5_route_$corner.spef
}
