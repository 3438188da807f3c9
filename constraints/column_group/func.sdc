# ============================================================================
# func.sdc
# Functional mode constraints of column_group
# ============================================================================

set sdc_mode   func
set sdc_folder [file dirname [info script]]

source $sdc_folder/clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low, so every scan flop captures D.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low, as the top does in the same mode.
set_case_analysis 0 [get_ports test_mode]

source $sdc_folder/boundary.sdc
source /opt/signoff/sdc.tcl

source $sdc_folder/columns.sdc
source $sdc_folder/channel.sdc
source $sdc_folder/reset.sdc
source $sdc_folder/test.sdc
