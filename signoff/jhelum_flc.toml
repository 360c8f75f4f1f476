include = ["signoff/jhelum_flc.limits.toml", "signoff/jhelum_flc.sources.toml", "signoff/jhelum_flc.common.toml"]
design = "design.json"
patience = 4

# CI points shard at views of its own placed shard.
[vars]
shard = "build/flc_shard"

[files]
synth = "build/jhelum_flc/1_synth.v"
odb = "build/jhelum_flc/6_final.odb"
gds = "build/jhelum_flc/6_final.gds"
