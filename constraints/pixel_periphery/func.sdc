# ============================================================================
# func.sdc
# Functional mode constraints of pixel_periphery
# ============================================================================

set sdc_mode   func
set sdc_folder [file dirname [info script]]

source $sdc_folder/clocks.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low, so every scan flop captures D.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low, so both resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source $sdc_folder/boundary.sdc
source /opt/signoff/sdc.tcl

source $sdc_folder/columns.sdc
source $sdc_folder/register_port.sdc
source $sdc_folder/hit_link.sdc
source $sdc_folder/resets.sdc
source $sdc_folder/test.sdc
