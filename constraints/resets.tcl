# Asynchronous reset inputs

# rst_n and trst_n arrive at any time and go straight into two-flop
# synchronizers, so they get no input delay. Every path from them is bounded
# to one core period instead.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n trst_n}]
# The synchronizers resolve the arrival, so no hold check
set_false_path -hold -from [get_ports {rst_n trst_n}]
