# East edge: channel ports on clk

set east_in [get_ports {ch*_ready}]
set east_out [get_ports {ch*_valid ch*_data[*] ch*_last ch*_crc[*] ch*_die[*] ch*_plane[*] ch*_page[*] ch*_mode ch*_unit[*] ch*_wl[*]}]

# In shift every port is timed against the shift clock.
if {$sdc_mode eq "shift"} {
  set east_max [expr {0.4 * $core_period}]
} else {
  set east_max 390
}

set_input_delay {*}[at_mean_arrival clk] -max $east_max $east_in
set_input_delay {*}[at_mean_arrival clk] -min 0 $east_in
set_output_delay {*}[at_mean_arrival clk] -max $east_max $east_out
set_output_delay {*}[at_mean_arrival clk] -min 0 $east_out
