# Jhelum-FLC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 top cells

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8                # core clock, 1.25 GHz at SS

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0                # fabric clock, 500 MHz

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# PORTS
[[timing.port]]
name = ["key_valid", "key_ready", "key_data"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["wc_valid", "wc_ready", "wc_hit", "wc_action"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["res_valid", "res_ready", "res_action", "res_src"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0              # bumps to shard pins and top cells; 0.4 more inside a shard

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 952.0                    # 1.19 G lookups/s at 1.25 GHz

[[goal]]
figure = "bench_latency_cycles"
max = 13.0                     # key to merged result, wildcard waiting, no re-probe

[[goal]]
figure = "die_area_um2"
max = 168000.0                 # outline at RTL freeze: 54% shards, 11.1 um channels, 30 um spine
