# Clocks of the skewed case
create_clock -name clk -period 709 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_propagated_clock [all_clocks]
