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

use_cells clock
source flow/$level/clock.tcl
use_cells data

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

# Hold is repaired to 0.08 ns. With 0.02 ns a routed database once missed
# reset removal from rst_core_n by 74 ps at the slow corner.
use_cells hold
repair_timing -hold -hold_margin 0.08 -setup_margin [hold_setup_margin cts]
use_cells data

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
stage_reports cts
write_db $build/4_cts.odb
write_def $build/4_cts.def
