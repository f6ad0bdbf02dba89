kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# clocks
[[timing.clock]]
name = "cclk"
modes = ["func", "shift", "capture"]
period_ns = 0.94118
uncertainty_ns = [0.010, 0.02824]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "capture"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.0384]

[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port interfaces, against the pclk edge at the block pin
[[timing.port]]
name = "p*_*"
modes = ["func", "capture"]
input_ns = [0.640, 0.640]
output_ns = [0.0, 0.575]
against = "pin"

# throughput and latency, from the testbench
[[goal]]
figure = "bench_update_rate"
min = 4.0

[[goal]]
figure = "bench_fire_rate"
min = 1.0

[[goal]]
figure = "bench_fire_latency"
max = 11

# outline, fixed at RTL freeze: 141.912 x 142.020 um from 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 20155
