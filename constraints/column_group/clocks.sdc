# ============================================================================
# clocks.sdc
# Core clock of column_group
# ============================================================================

if {$sdc_mode eq "shift"} {
    set core_period 50.0
} else {
    set core_period 12.5
}

create_clock -name clk_core -period $core_period [get_ports clk_core]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold  0.05                         [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
