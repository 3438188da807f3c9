# ============================================================================
# scan_en_setup_late.sdc
# scan_en arriving 24 ns after the edge, which no path meets
# ============================================================================

set_input_delay {*}[at_mean_arrival clk_core] -max 24.0 [get_ports scan_en]
