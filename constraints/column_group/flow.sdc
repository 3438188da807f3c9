# ============================================================================
# flow.sdc
# Implementation constraints of column_group
# ============================================================================

# The flow times both modes at once: func period, with scan_en and test_mode
# left free, so that repair also fixes hold on the shift paths.
set sdc_mode   flow
set sdc_folder [file dirname [info script]]

source $sdc_folder/clocks.sdc
source $sdc_folder/boundary.sdc
source /opt/signoff/sdc.tcl

source $sdc_folder/columns.sdc
source $sdc_folder/channel.sdc
source $sdc_folder/reset.sdc
source $sdc_folder/test.sdc
