# ============================================================================
# columns.sdc
# Column record inputs and window strobe
# ============================================================================

set core_edge     [at_mean_arrival clk_core]
set records       [get_ports {col?_valid col?_data*}]
set window_strobe [get_ports col_window_start]

set_input_delay  {*}$core_edge -max 4.4 $records
set_input_delay  {*}$core_edge -min 0.0 $records

set_output_delay {*}$core_edge -max 5.0 $window_strobe
set_output_delay {*}$core_edge -min 0.0 $window_strobe
