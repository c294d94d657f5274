# Shift clock on both clock ports

set shift_period 10000
set core_period $shift_period
set tck_period $shift_period

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name tck -period $shift_period [get_ports tck]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
