# ============================================================================
# register_port.sdc
# AXI4-Lite register port on clk_reg
# ============================================================================

set reg_edge    [at_mean_arrival clk_reg]
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]

set_input_delay  {*}$reg_edge -max 12.5 $axi_inputs
set_input_delay  {*}$reg_edge -min 0.0  $axi_inputs

set_output_delay {*}$reg_edge -max 12.5 $axi_outputs
set_output_delay {*}$reg_edge -min 0.0  $axi_outputs
