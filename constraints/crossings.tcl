# Crossings between tck and clk

# The BIST request and acknowledge each pass a two-flop synchronizer. The mask
# and the result words are held stable while that handshake runs, and are
# taken only once it has been seen. The receiving flops sample them at an
# arbitrary phase, so each crossing is bounded to one core period without
# clock latency and has no hold check.

# Before synthesis the units are a level of their own; the netlist is flat.
set unit [expr {[llength [get_cells -quiet u_tdr]] ? "/" : "."}]

set request_from [get_cells "u_tdr${unit}req_q*"]
set request_to [get_cells "u_mbist${unit}u_req_sync.sync_q1*"]
# Request into its synchronizer, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from $request_from -to $request_to
# Request sampled asynchronously, so no hold check
set_false_path -hold -from $request_from -to $request_to

set acknowledge_from [get_cells "u_mbist${unit}ack_q*"]
set acknowledge_to [get_cells "u_tdr${unit}u_ack_sync.sync_q1*"]
# Acknowledge into its synchronizer, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from $acknowledge_from -to $acknowledge_to
# Acknowledge sampled asynchronously, so no hold check
set_false_path -hold -from $acknowledge_from -to $acknowledge_to

set mask_from [get_cells "u_tdr${unit}mask_q*"]
set mask_to [get_cells "u_mbist${unit}mask_q*"]
# Mask word, stable while the request is seen, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from $mask_from -to $mask_to
# Mask word taken after the handshake, so no hold check
set_false_path -hold -from $mask_from -to $mask_to

set result_to [get_cells "u_tdr${unit}result_q*"]
# Result word, stable while the acknowledge is seen, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $result_to
# Result word taken after the handshake, so no hold check
set_false_path -hold -from [get_clocks clk] -to $result_to
