# Port partition (nlec_port): the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 38000                  # ceiling: twice the planned 19,000 cells

[limits]
ir_drop_pct = 2.0              # the partition's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[goal]]
figure = "bench_replica_interval_cycles"
max = 16

# Outline at RTL freeze: 1,632.48 x 956.34 um, from 54% utilization of the synthesized cells and banks
[[goal]]
figure = "die_area_um2"
max = 1561206
