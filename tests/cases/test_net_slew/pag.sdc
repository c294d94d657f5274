# Shift mode of the weak case: both test ports held at 1
create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
