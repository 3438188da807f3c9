# ==============================================================================
# stage_slack.tcl
# Func setup slack of every endpoint at one stage
# ==============================================================================

# Run from the project root by scripts/stage_margins.py, one session per stage
# and corner, with LEVEL, BUILD, KIT, NUM_THREADS, EXTRA_LEFS, EXTRA_LIBS,
# STAGE, CORNER and OUT set.

source flow/lib/common.tcl

set stage  $::env(STAGE)
set corner $::env(CORNER)

set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   $kit(role,$corner)
set ::env(SIGNOFF_MODE)   func
if {$stage in {cts grt final}} {
  set ::clock_tree_built 1
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_physical
read_timing [list $corner]

set databases {
  place  3_place.odb
  cts    4_cts.odb
  grt    5_route_global.odb
  final  6_final.odb
}
if {$stage eq "synth"} {
  read_verilog $build/1_synth.v
  link_design $design(top)
} elseif {[dict exists $databases $stage]} {
  read_db $build/[dict get $databases $stage]
} else {
  error "unknown stage $stage"
}

set_estimate_rc [list $corner]
derate_macros $corner

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The synthesized netlist is timed with no wire load, as Yosys and ABC saw it
switch $stage {
  synth {
    set parasitics "none"
  }
  place -
  cts {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  grt {
    # The route stage's own estimate, written with the database after
    # antenna repair. A global route here would miss the level's layer and
    # region adjustments, and the top's slack would depend on which one ran.
    read_spef $build/5_route_global_$corner.spef
    set parasitics "global-route estimate"
  }
  final {
    read_spef $build/6_final_$corner.spef
    set parasitics "extracted"
  }
}

# The ports' delays count from the register clock pin nearest the mean clock
# arrival, which at_mean_arrival chooses on the wires that the session has
# when the constraints are read. They are read on the stage's own wires, as
# sign-off reads them on the extraction, and the wires are read once more for
# any load that the constraints set after that choice.
read_constraints constraints/$level/func.sdc
switch $stage {
  place -
  cts {
    estimate_parasitics -placement
  }
  grt {
    read_spef $build/5_route_global_$corner.spef
  }
  final {
    read_spef $build/6_final_$corner.spef
  }
}

# ------------------------------------------------------------------------------
# Endpoint slack
# ------------------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $ends]} {
  error "no constrained setup endpoint"
}

set stream [open $::env(OUT).part w]
puts $stream "# $level $stage $corner func, parasitics: $parasitics"
foreach end $ends {
  puts $stream [format "%-70s %10.4f" [get_full_name [[$end path] pin]] [sta::time_sta_ui [$end slack]]]
}
close $stream
file rename -force $::env(OUT).part $::env(OUT)
puts "stage_slack: $stage $corner, [llength $ends] endpoints, worst [format %.3f [sta::worst_slack -max]] ns ($parasitics)"
