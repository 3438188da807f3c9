# ============================================================================
# register_port.sdc
# AXI4-Lite register port on clk_reg
# ============================================================================

set reg_edge    [at_mean_arrival clk_reg]
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]

# The register port is idle in shift. There the bypassed reset synchronizer
# passes rst_reg_n straight to the readies, and that bounded path needs room
# inside the reset's 12.5 ns, so the port takes 5.0 ns in shift and in the
# flow's merged mode, where test_mode is free. The register-side logic at the
# port is one gate deep, so the flow still closes the func budget of 12.5 ns.
set axi_budget 12.5
if {$sdc_mode ne "func"} {
    set axi_budget 5.0
}

set_input_delay  {*}$reg_edge -max $axi_budget $axi_inputs
set_input_delay  {*}$reg_edge -min 0.0         $axi_inputs

set_output_delay {*}$reg_edge -max $axi_budget $axi_outputs
set_output_delay {*}$reg_edge -min 0.0  $axi_outputs
