# West edge: host-write, read-back and status streams on clk

set west_in [get_ports {hw_valid hw_last hw_data[*] rb_valid rb_last rb_data[*] st_ready}]
set west_out [get_ports {hw_ready rb_ready st_valid st_data[*]}]

# In shift every port is timed against the shift clock.
if {$sdc_mode eq "shift"} {
  set west_max [expr {0.4 * $core_period}]
} else {
  set west_max 320
}

set_input_delay {*}[at_mean_arrival clk] -max $west_max $west_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $west_in
set_output_delay {*}[at_mean_arrival clk] -max $west_max $west_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $west_out
