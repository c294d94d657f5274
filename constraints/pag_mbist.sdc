# Memory BIST at speed with the input streams idle

set sdc_mode mbist
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks_func.tcl

# Scan is idle during BIST
set_case_analysis 0 [get_ports scan_en]
# Test clock-gate override is off during BIST
set_case_analysis 0 [get_ports test_mode]
# The chip holds both input streams idle while BIST runs. The BIST select in
# each bank wrapper is a register and is timed on both sides.
set_case_analysis 0 [get_ports hw_valid]
# Read-back stream idle, as above
set_case_analysis 0 [get_ports rb_valid]

source $sdc_dir/environment.tcl
source $sdc_dir/derates.tcl

source /opt/signoff/sdc.tcl
source $sdc_dir/ports_west.tcl
source $sdc_dir/ports_east.tcl
source $sdc_dir/ports_test.tcl

source $sdc_dir/resets.tcl
source $sdc_dir/crossings.tcl
