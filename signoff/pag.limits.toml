# Intercrural-PAG: the specification's limits for the block pag.
kind = "block"
kit = "asap7"
cells = 170000                 # ceiling: twice the planned 85,000 placed cells

[limits]
ir_drop_pct = 2.4              # 3% per rail at 1.25 times power-virus power; static drop is linear in power

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # power on M8 and M9

[power]
macro_mw = { fakeram_256x128 = 1.6, fakeram7_128x64 = 0.5 }   # one access per cycle

# Clocks, by mode. In shift both clock ports carry the 100 MHz shift clock.
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# West edge: host-write, read-back and status streams
[[timing.port]]
name = ["hw_*", "rb_*", "st_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# East edge: channel ports
[[timing.port]]
name = ["ch0_*", "ch1_*", "ch2_*", "ch3_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# TAP data register, scan and test ports, clocks and resets in func and mbist
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift, against the shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_max_page_drain_cycles"
max = 4096

[[goal]]
figure = "bench_max_first_beat_latency_cycles"
max = 13

# Outline at the second RTL freeze: 3:2 at 58% starting utilization (344.196 x 231.12 um)
[[goal]]
figure = "die_area_um2"
max = 79551
