# ==============================================================================
# cts.tcl
# Clock tree, timing repair and legalization
# ==============================================================================

source flow/lib/common.tcl
load_stage $build/3_place.odb
set_placement_padding -masters $kit(tie_cell) -left 1 -right 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

source flow/$level/clock.tcl

# Port budgets count from the mean clock arrival, which exists only now, so
# the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
file mkdir $build/reports/cts
report_clock_skew > $build/reports/cts/skew.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $kit(margin,cts) -repair_tns 100

# Hold repair uses only the hold-fix cells
set blocked {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer] && [get_name $cell] ni $kit(hold_cells)} {
    lappend blocked $cell
  }
}
set_dont_use $blocked
repair_timing -hold -hold_margin 0.02 -setup_margin 0.0
unset_dont_use $blocked
set_dont_use $kit(dont_use)

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_reports cts
write_db $build/4_cts.odb
