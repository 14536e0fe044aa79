{
  "top": "lpm_lane",
  "files": [
    "rtl/lpm_sram_256x64.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_lane_*.sv",
    "rtl/lpm_lane.sv"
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
    "top": "lpm_lane_tb",
    "files": [
      "tb/lpm_ref_pkg.sv",
      "tb/lpm_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=untracked",
      "+test=fill_queue",
      "+test=invalidation",
      "+test=load",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset",
      "+test=waiter_slots",
      "+test=scan_turns",
      "+test=credit_turns"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/lpm_lane.mk",
    "sdc": [
      "flow/sdc/lpm_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
