{
  "top": "flc_shard",
  "files": [
    "rtl/flc_pkg.sv",
    "rtl/flc_h3_pkg.sv",
    "rtl/flc_clock_gate.sv",
    "rtl/flc_sram_key.sv",
    "rtl/flc_sram_action.sv",
    "rtl/flc_bucket_hash.sv",
    "rtl/flc_shard_way.sv",
    "rtl/flc_shard_stash.sv",
    "rtl/flc_shard_reprobe.sv",
    "rtl/flc_shard_engine.sv",
    "rtl/flc_shard.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8, "target_ns": 0.8}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "flc_shard_tb",
    "files": ["tb/flc_shard_tb.sv"],
    "inc": [],
    "data": ["tests/cases/shard_*"],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=lookup",
      "+test=commands",
      "+test=stash",
      "+test=reprobe",
      "+test=reset",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flc_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flc_shard.mk", "sdc": ["constraints/flc_shard.sdc"]},
  "goal": {"figure": "bench_lookups_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
