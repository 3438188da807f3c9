# ============================================================================
# shift.sdc
# Scan shift mode constraints of pixel_periphery
# ============================================================================

set sdc_mode   shift
set sdc_folder [file dirname [info script]]

source $sdc_folder/clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable high, so every scan flop captures SCD.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high, so both reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

source $sdc_folder/boundary.sdc
source /opt/signoff/sdc.tcl

source $sdc_folder/columns.sdc
source $sdc_folder/register_port.sdc
source $sdc_folder/hit_link.sdc
source $sdc_folder/resets.sdc
source $sdc_folder/test.sdc
