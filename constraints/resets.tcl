# Asynchronous reset inputs

# rst_n and trst_n arrive at any time and go straight into two-flop
# synchronizers (and, for assertion, into the readies and clock-gate enables),
# so they get no input delay. Every path from them is bounded to one core
# period instead, and their hold checks are dropped because the synchronizers
# resolve the arrival.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]
