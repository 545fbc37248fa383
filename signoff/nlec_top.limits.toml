# Shared top (nlec_top): the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                  # ceiling: twice the planned 11,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.0              # the top's share of the 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# West-edge port buses: the DSP neighbor abuts
[[timing.port]]
name = ["p*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
load_ff = 10.0

# AHB-Lite on the north edge
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
load_ff = 20.0

# Scan shift at 20 MHz: every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every other port and mode
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[goal]]
figure = "bench_replica_interval_cycles"
max = 16

[[goal]]
figure = "bench_max_latency_cycles"
max = 36

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# Die at RTL freeze: 3,664.80 x 2,452.68 um, four partition outlines with their channels, strip and east column
[[goal]]
figure = "die_area_um2"
max = 8988582
