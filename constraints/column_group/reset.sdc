# ============================================================================
# reset.sdc
# Partition core reset
# ============================================================================

# In func the reset comes from the top's partition reset register through its
# test-mode mux, and is timed as data by recovery and removal. The top's run to
# all eight partitions is as long as the channel's, so it takes the same
# 8.0 ns, and the 4.1 ns left here cover the reset tree and the recovery time.
# In shift the reset comes from the top's pin, and the top bounds that path
# with its own set_max_delay.
set core_edge [at_mean_arrival clk_core]
set reset     [get_ports rst_core_n]

set_input_delay {*}$core_edge -max 8.0 $reset
set_input_delay {*}$core_edge -min 0.0 $reset
