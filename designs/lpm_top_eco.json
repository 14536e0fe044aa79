{
  "top": "lpm_top",
  "files": [
    "build/eco/rtl/lpm_sram_256x64.sv",
    "build/eco/rtl/lpm_sram_256x128.sv",
    "build/eco/rtl/lpm_clock_gate.sv",
    "build/eco/rtl/lpm_sync.sv",
    "build/eco/rtl/lpm_lane_*.sv",
    "build/eco/rtl/lpm_lane.sv",
    "build/eco/rtl/lpm_engine_*.sv",
    "build/eco/rtl/lpm_engine.sv",
    "build/eco/rtl/lpm_top_*.sv",
    "build/eco/rtl/lpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lpm_top_tb",
    "files": [
      "build/eco/tb/lpm_ref_pkg.sv",
      "build/eco/tb/lpm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=race",
      "+test=tables",
      "+test=updates",
      "+test=hold",
      "+test=merge",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=marked_fill",
      "+test=queued_write"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "lpm_lane",
    "lpm_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/lpm_top.mk",
    "sdc": [
      "flow/sdc/lpm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
