{
  "top": "lpm_engine",
  "files": [
    "rtl/lpm_sram_256x128.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_engine_*.sv",
    "rtl/lpm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lpm_engine_tb",
    "files": [
      "tb/lpm_ref_pkg.sv",
      "tb/lpm_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=updates",
      "+test=lookups",
      "+test=update_traffic",
      "+test=bank",
      "+test=saturation",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=buckets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/lpm_engine.mk",
    "sdc": [
      "flow/sdc/lpm_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_misses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
