include = "signoff/jhelum_flc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/jhelum_flc/1_synth.v"
odb = "build/jhelum_flc/6_final.odb"
gds = "build/jhelum_flc/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "flc_shard"
lef = "build/flc_shard/flc_shard.lef"
gds = "build/flc_shard/6_final.gds"
lib = { slow = "build/flc_shard/flc_shard_slow.lib", fast = "build/flc_shard/flc_shard_fast.lib", typical = "build/flc_shard/flc_shard_typical.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jhelum_flc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jhelum_flc.sdc"]

# SCAN
# In func mode the scan ports carry no data, since scan_en holds every flop on its
# functional input. They keep a quarter of their clock's period, so the chain ends may
# sit anywhere along the south edge.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"
