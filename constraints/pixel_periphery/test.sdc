# ============================================================================
# test.sdc
# Scan chain ports
# ============================================================================

# The tester's 10 ns applies at the 50 ns shift period. At the func period the
# scan ports keep the same share of the cycle (2.5 ns), so they never need
# tighter wiring than shift does.
set scan_budget [expr {$sdc_mode eq "shift" ? 10.0 : 2.5}]

# The last chain is the register chain, clocked by clk_reg. The others run on
# clk_core.
set register_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in   {}
set core_scan_out  {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set reg_scan_in  [get_ports "scan_in\[$register_chain\]"]
set reg_scan_out [get_ports "scan_out\[$register_chain\]"]

set core_edge [at_mean_arrival clk_core]
set reg_edge  [at_mean_arrival clk_reg]

set_input_delay  {*}$core_edge -max $scan_budget $core_scan_in
set_input_delay  {*}$core_edge -min 0.0          $core_scan_in
set_output_delay {*}$core_edge -max $scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0.0          $core_scan_out

set_input_delay  {*}$reg_edge  -max $scan_budget $reg_scan_in
set_input_delay  {*}$reg_edge  -min 0.0          $reg_scan_in
set_output_delay {*}$reg_edge  -max $scan_budget $reg_scan_out
set_output_delay {*}$reg_edge  -min 0.0          $reg_scan_out

# ----------------------------------------------------------------------------
# Test controls in the flow
# ----------------------------------------------------------------------------

# The sign-off modes hold scan_en and test_mode by case analysis. The flow
# leaves them free so that the shift paths and the reset bypass are repaired.
if {$sdc_mode eq "flow"} {
    # The tester changes scan_en only at a falling edge of the shift clock,
    # with the shift budget of its own delay, so scan_en has half a shift
    # period, two func periods, to settle before the next rising edge. Timed
    # over one func period, its tree across the whole die and into every
    # partition was 1.3 to 1.9 ns short after the tree and kept global-route
    # repair busy for over an hour (run pp-r7). The path from the port is
    # therefore a multicycle of two func periods, with hold at the launching
    # edge; the scan shift bench asserts the tester's protocol at every change
    # of scan_en and fails when a change comes later (scan_en_late case).
    # Both counts are in launch periods (-start). Counted at the capture end,
    # the hold check into clk_reg registers moved a whole clk_reg period and
    # asked for 12.5 ns of hold (pp-r6c repair, -12.108 ns).
    set_input_delay {*}$core_edge -max 10.0 [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0.0  [get_ports scan_en]
    set_multicycle_path -setup -start 2 -from [get_ports scan_en]
    set_multicycle_path -hold  -start 1 -from [get_ports scan_en]
    set_input_delay 0.0 -clock clk_core             [get_ports test_mode]

    # test_mode only changes while the clocks are stopped. Bound it like the
    # resets, so that the flow does not pad it for removal at every clear pin.
    set_max_delay 12.5 -ignore_clock_latency -from [get_ports test_mode]
    # A static control has no hold relation to either clock.
    set_false_path -hold -from [get_ports test_mode]
}
