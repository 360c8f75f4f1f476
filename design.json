{
  "top": "jhelum_flc",
  "files": [
    "rtl/flc_pkg.sv",
    "rtl/flc_h3_pkg.sv",
    "rtl/flc_sync.sv",
    "rtl/flc_clock_gate.sv",
    "rtl/flc_sram_key.sv",
    "rtl/flc_sram_action.sv",
    "rtl/flc_bucket_hash.sv",
    "rtl/flc_shard_way.sv",
    "rtl/flc_shard_stash.sv",
    "rtl/flc_shard_reprobe.sv",
    "rtl/flc_shard_engine.sv",
    "rtl/flc_shard.sv",
    "rtl/flc_hash.sv",
    "rtl/flc_key_skid.sv",
    "rtl/flc_issue.sv",
    "rtl/flc_spine.sv",
    "rtl/flc_result_buffer.sv",
    "rtl/flc_async_fifo.sv",
    "rtl/flc_reset_bridge.sv",
    "rtl/flc_command_ctrl.sv",
    "rtl/flc_ahb_slave.sv",
    "rtl/jhelum_flc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flc_tb",
    "files": [
      "tb/flc_tb_pkg.sv",
      "tb/flc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=fabric_reset_transfer",
      "+test=ahb",
      "+test=backpressure",
      "+test=commands",
      "+test=shards",
      "+test=reprobe",
      "+test=stash",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "flc_shard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jhelum_flc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
