# ============================================================================
# channel.sdc
# Time base, register access and hit lanes
# ============================================================================

# Every port here meets a top register in the channel, which may sit at the
# bridge up to about 4 mm away. The top then needs about 3.2 ns at the slow
# corner: 0.65 ns clock to output, 2.0 ns for 4 mm of repeated met4 and 0.5 ns
# of clock arrival difference. This block registers each port next to its pin
# and needs under 1 ns of the 4.1 ns left to it (12.5 - 8.0 - 0.375).
set core_edge     [at_mean_arrival clk_core]
set channel_delay 8.0

# ----------------------------------------------------------------------------
# Time base
# ----------------------------------------------------------------------------

set time_base [get_ports {time_window* time_turn*}]

set_input_delay {*}$core_edge -max $channel_delay $time_base
set_input_delay {*}$core_edge -min 0.0            $time_base

# ----------------------------------------------------------------------------
# Register access
# ----------------------------------------------------------------------------

set cfg_inputs  [get_ports -filter "direction == input"  cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]

set_input_delay  {*}$core_edge -max $channel_delay $cfg_inputs
set_input_delay  {*}$core_edge -min 0.0            $cfg_inputs
set_output_delay {*}$core_edge -max $channel_delay $cfg_outputs
set_output_delay {*}$core_edge -min 0.0            $cfg_outputs

# ----------------------------------------------------------------------------
# Hit lanes
# ----------------------------------------------------------------------------

set lanes [get_ports {hit0_* hit1_*}]

set_output_delay {*}$core_edge -max $channel_delay $lanes
set_output_delay {*}$core_edge -min 0.0            $lanes
