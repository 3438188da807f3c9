# ============================================================================
# resets.sdc
# Asynchronous reset inputs
# ============================================================================

set reset_bound 12.5

set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_reg  [get_ports rst_reg_n]

# Both reset pins are asynchronous. In func they reach only the first stage of
# their synchronizer, and in shift they reach the clear pins through the
# test-mode bypass, so their delay is bounded instead of timed to a clock.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# A hold check against a clock has no meaning for an asynchronous pin.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
