# Scan shift: both clock ports carry the shift clock

set sdc_mode shift
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks_shift.tcl

# Chains shift through the scan inputs
set_case_analysis 1 [get_ports scan_en]
# Clock gates are held open while shifting
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/environment.tcl
source $sdc_dir/derates.tcl

source /opt/signoff/sdc.tcl
source $sdc_dir/ports_west.tcl
source $sdc_dir/ports_east.tcl
source $sdc_dir/ports_test.tcl

source $sdc_dir/resets.tcl
source $sdc_dir/crossings.tcl
