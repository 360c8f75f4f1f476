include = ["signoff/jhelum_flc.limits.toml", "signoff/jhelum_flc.sources.toml", "signoff/jhelum_flc.common.toml",
  "signoff/jhelum_flc_eco.frozen.toml"]
name = "jhelum_flc_eco"
design = "$eco/design.json"
patience = 4

# CI points shard at views of its own placed shard, and eco at its own patched copy.
[vars]
shard = "build/flc_shard"
eco = "build/eco"

[files]
synth = "$eco/jhelum_flc/1_synth.v"
odb = "$eco/jhelum_flc/6_final.odb"
gds = "$eco/jhelum_flc/6_final.gds"

# RELEASED TOP
[frozen]
start = "build/jhelum_flc/6_final.odb"
keep = ["ports", "pin_order", "pins", "outline", "placement"]
reason = "the cells listed were used only by the registers whose next state the statistics change, and the ECO removes them"

# The removed cells and the bounds on cells added and removed are generated from the
# ECO's own patch (signoff/jhelum_flc_eco.frozen.toml, make eco-frozen).
[[goal]]
figure = "cells_moved"
max = 0

# STATISTICS CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.snapshot_request_reg", "u_stats.acknowledge_reg"]
reason = "the snapshot request and acknowledge are levels of a four-phase handshake, and each passes through a two-flop flc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_stats.*_shadow[*]_reg"]
reason = "the shadows change only at a copy, which happens only while the synchronized handshake shows a snapshot pending, and a shadow read is refused while it does"
