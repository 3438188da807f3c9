# ==============================================================================
# rc_correlation.tcl
# Global-route delays against OpenRCX on the worst paths
# ==============================================================================

# Run from the project root:
#   LEVEL=column_group BUILD=build/column_group KIT=build/kit SDC=... CORNER=ss_100C_1v60 \
#   NUM_THREADS=4 EXTRA_LEFS= EXTRA_LIBS= openroad -no_init -exit scripts/rc_correlation.tcl
# The routed database and its extracted SPEF must exist. Each of the worst
# paths is timed twice, on the SPEF and on the global-route estimate with the
# kit's per-layer RC, and the data arrival times are compared.

source flow/lib/common.tcl

set corner  $::env(CORNER)
set paths   200
set limit   5.0
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   $kit(role,$corner)

read_physical
read_timing [list $corner]
read_db $build/5_route.odb
set_estimate_rc [list $corner]
derate_macros $corner
read_constraints $::env(SDC)

# ------------------------------------------------------------------------------
# Extracted
# ------------------------------------------------------------------------------

read_spef $build/5_route_$corner.spef
set extracted {}
foreach end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set extracted [[$end path] pin] [sta::time_sta_ui [[$end path] arrival]]
}

# ------------------------------------------------------------------------------
# Global-route estimate
# ------------------------------------------------------------------------------

set_routing_layers -signal $design(min_route_layer)-$design(max_route_layer) \
  -clock $design(min_clock_layer)-$design(max_route_layer)
set_global_routing_layer_adjustment $design(min_route_layer)-$design(max_route_layer) $design(route_adjust)
global_route -allow_congestion
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set report [open $build/reports/route/rc_correlation_$corner.txt w]
puts $report [format "%-60s %10s %10s %8s" endpoint "rcx (ns)" "grt (ns)" "error %"]
set worst 0.0
set sum 0.0
dict for {pin arrival} $extracted {
  set end [lindex [find_timing_paths -path_delay max -to $pin] 0]
  set estimate [sta::time_sta_ui [[$end path] arrival]]
  set error [expr {100.0 * ($estimate - $arrival) / $arrival}]
  set worst [expr {max($worst, abs($error))}]
  set sum [expr {$sum + abs($error)}]
  puts $report [format "%-60s %10.3f %10.3f %8.2f" [get_full_name $pin] $arrival $estimate $error]
}
set mean [expr {$sum / max(1, [dict size $extracted])}]
set verdict [expr {$worst > $limit ? "FAIL" : "PASS"}]
puts $report [format "\n%s %d paths at %s: mean error %.2f%%, worst %.2f%%, limit %.1f%%" \
  $verdict [dict size $extracted] $corner $mean $worst $limit]
close $report
puts [format "rc_correlation: %d paths, mean %.2f%%, worst %.2f%%" [dict size $extracted] $mean $worst]
if {$worst > $limit} {
  exit 1
}
