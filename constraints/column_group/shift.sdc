# ============================================================================
# shift.sdc
# Scan shift mode constraints of column_group
# ============================================================================

set sdc_mode   shift
set sdc_folder [file dirname [info script]]

source $sdc_folder/clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable high, so every scan flop captures SCD.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high, as the top does in the same mode.
set_case_analysis 1 [get_ports test_mode]

source $sdc_folder/boundary.sdc
source /opt/signoff/sdc.tcl

source $sdc_folder/columns.sdc
source $sdc_folder/channel.sdc
source $sdc_folder/reset.sdc
source $sdc_folder/test.sdc
