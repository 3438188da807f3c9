# ============================================================================
# test.sdc
# Scan chain ports
# ============================================================================

# The top's 10 ns at its scan pins and up to 4 mm of wire from the west edge
# give 20 ns outside at the 50 ns shift period. At the func period the scan
# ports keep the same share of the cycle (5.0 ns).
set scan_budget [expr {$sdc_mode eq "shift" ? 20.0 : 5.0}]
set core_edge   [at_mean_arrival clk_core]
set scan_in     [get_ports scan_in*]
set scan_out    [get_ports scan_out*]

set_input_delay  {*}$core_edge -max $scan_budget $scan_in
set_input_delay  {*}$core_edge -min 0.0          $scan_in
set_output_delay {*}$core_edge -max $scan_budget $scan_out
set_output_delay {*}$core_edge -min 0.0          $scan_out

# ----------------------------------------------------------------------------
# Test controls in the flow
# ----------------------------------------------------------------------------

# The sign-off modes hold scan_en and test_mode by case analysis. The flow
# leaves them free so that the shift paths are repaired.
if {$sdc_mode eq "flow"} {
    set test_controls [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_edge -max $scan_budget $test_controls
    set_input_delay {*}$core_edge -min 0.0          $test_controls
}
