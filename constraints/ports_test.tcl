# North edge: TAP data register, scan and test controls

set tap_in [get_ports {tap_sel tap_capture_dr tap_shift_dr tap_update_dr tap_tdi}]
set tap_out [get_ports tap_tdo]
set tap_max [expr {0.4 * $tck_period}]
set_input_delay {*}[at_mean_arrival tck] -max $tap_max $tap_in
set_input_delay {*}[at_mean_arrival tck] -min 0 $tap_in
set_output_delay {*}[at_mean_arrival tck] -max $tap_max $tap_out
set_output_delay {*}[at_mean_arrival tck] -min 0 $tap_out

# Chains 0 to 46 shift on clk, chain 47 on tck
set core_scan_in {}
set core_scan_out {}
for {set i 0} {$i < 47} {incr i} {
  lappend core_scan_in "scan_in\[$i\]"
  lappend core_scan_out "scan_out\[$i\]"
}
set core_test_in [get_ports [concat $core_scan_in scan_en test_mode]]
set core_test_out [get_ports $core_scan_out]
set core_test_max [expr {0.4 * $core_period}]
set_input_delay {*}[at_mean_arrival clk] -max $core_test_max $core_test_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_test_in
set_output_delay {*}[at_mean_arrival clk] -max $core_test_max $core_test_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $core_test_out

set_input_delay {*}[at_mean_arrival tck] -max $tap_max [get_ports {scan_in[47]}]
set_input_delay {*}[at_mean_arrival tck] -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}[at_mean_arrival tck] -max $tap_max [get_ports {scan_out[47]}]
set_output_delay {*}[at_mean_arrival tck] -min 0 [get_ports {scan_out[47]}]
