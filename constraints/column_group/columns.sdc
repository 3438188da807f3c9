# ============================================================================
# columns.sdc
# Column record inputs
# ============================================================================

# The record comes straight from the top's col pins, 4.4 ns after the clock
# outside. The top adds a port buffer and under 100 um of wire (about 0.4 ns
# at the slow corner), and this block's registers may see the edge up to
# 0.5 ns before the top's mean. With 0.1 ns to spare, the pin sees 5.4 ns.
set core_edge [at_mean_arrival clk_core]
set records   [get_ports {col_valid col_data*}]

set_input_delay {*}$core_edge -max 5.4 $records
set_input_delay {*}$core_edge -min 0.0 $records
