# ============================================================================
# clocks.sdc
# Core and register clocks of pixel_periphery
# ============================================================================

# Both clocks come from the 40 MHz beam reference with rising edges aligned,
# so they are timed as synchronous and no path between them is cut.
if {$sdc_mode eq "shift"} {
    set core_period 50.0
    set reg_period  50.0
} else {
    set core_period 12.5
    set reg_period  25.0
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $reg_period}]  [get_clocks clk_reg]
set_clock_uncertainty -hold  0.05                         [get_clocks {clk_core clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
