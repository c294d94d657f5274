# Clocks at speed (func and mbist)

set core_period 709
set tck_period 20000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
