# ============================================================================
# flow.sdc
# Implementation constraints of pixel_periphery
# ============================================================================

# The flow times both modes at once: func periods, with scan_en and test_mode
# left free, so that repair also fixes hold on the shift paths.
set sdc_mode   flow
set sdc_folder [file dirname [info script]]

source $sdc_folder/clocks.sdc
source $sdc_folder/boundary.sdc
source /opt/signoff/sdc.tcl

source $sdc_folder/columns.sdc
source $sdc_folder/register_port.sdc
source $sdc_folder/hit_link.sdc
source $sdc_folder/resets.sdc
source $sdc_folder/test.sdc
