# Jhelum-FLC shard partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 shard cells

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8                # core clock, 1.25 GHz at SS

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 0.4              # inside the shard; 2.0 more from the bumps at the top

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 17800.0                  # outline at RTL freeze: 54% utilization at first synthesis
