# Functional mode: core clock at speed, TCK for the BIST data register

set sdc_mode func
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks_func.tcl

# Scan is idle in function
set_case_analysis 0 [get_ports scan_en]
# Test clock-gate override is off in function
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/environment.tcl
source $sdc_dir/derates.tcl

source /opt/signoff/sdc.tcl
source $sdc_dir/ports_west.tcl
source $sdc_dir/ports_east.tcl
source $sdc_dir/ports_test.tcl

source $sdc_dir/resets.tcl
source $sdc_dir/crossings.tcl
