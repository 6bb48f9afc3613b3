{
  "top": "mesite_dbe",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mesite_dbe_tb",
    "files": [
      "tb/mesite_dbe_tb.sv",
      "tb/models/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls,slow_consumer",
      "+test=flat_ramp",
      "+test=zero_motion",
      "+test=pauses",
      "+test=worst",
      "+test=short",
      "+test=core_reset,snapshot_age",
      "+test=ring_reset,ring_reset_start",
      "+test=both_resets",
      "+test=traj_order",
      "+test=regs,rows_limit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbe_model",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
