# ============================================================================
# boundary.sdc
# Port drive, loads, derates and slew limit
# ============================================================================

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load         0.020                                   [all_outputs]

# The register port's outputs run to the top's registers at the bridge, and
# run pp-r5 saw 0.6 ns of slew at two of them behind the partition's buf_2
# port drivers. They are loaded here with about 1 mm of top wire, so that
# the partition sizes their drivers for it.
set_load         0.150 [get_ports -filter "direction == output" cfg_*]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------

# The SRAM Liberty is characterised at tt_025C_1v80 only. Outside the typical
# corner its delays are scaled by the kit's own cell ratios, taken from
# sky130_fd_sc_hd__dfxtp_1 CLK to Q at 0.01 to 0.12 ns clock slew and up to
# 9 fF: ss_100C_1v60 / tt is 1.97 to 2.18 and ff_n40C_1v95 / tt is 0.615 to
# 0.666. With the 5% OCV on top, late is 2.18 * 1.05 = 2.29 and early is
# 0.615 * 0.95 = 0.58. The flow loads several corners in one session, so it
# gets these bounds too.
set sram_cells [get_lib_cells -quiet */sky130_sram_*]
set sram_role  [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : ""}]

if {[llength $sram_cells] && $sram_role ne "typical"} {
    set_timing_derate -late  2.29 -cell_delay $sram_cells
    set_timing_derate -early 0.58 -cell_delay $sram_cells
    set_timing_derate -late  2.29 -cell_check $sram_cells
}

# ----------------------------------------------------------------------------
# Slew limit
# ----------------------------------------------------------------------------

# OpenSTA takes a slew limit on the design, not on pins. This limit replaces
# the SRAMs' 0.04 ns on addr0, addr1 and wmask0, which is only the last point
# of their tables, with the 0.5 ns that their view gives every other input.
set_max_transition 0.5 [current_design]
