# ============================================================================
# hit_link.sdc
# Hit link to the serializer
# ============================================================================

set core_edge [at_mean_arrival clk_core]
set link_in   [get_ports hit_ready]
set link_out  [get_ports {hit_valid hit_data*}]

set_input_delay  {*}$core_edge -max 5.0 $link_in
set_input_delay  {*}$core_edge -min 0.0 $link_in

set_output_delay {*}$core_edge -max 5.0 $link_out
set_output_delay {*}$core_edge -min 0.0 $link_out
