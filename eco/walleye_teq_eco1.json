{
  "top": "walleye_teq",
  "files": [
    "build/eco1/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "walleye_teq_tb",
    "files": [
      "build/eco1/src/tb/walleye_teq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half_rate",
      "+test=backpressure +seed=1",
      "+test=lone,acquisition",
      "+test=config +seed=1",
      "+test=config_race +seed=1",
      "+test=core_reset +seed=1",
      "+test=core_reset_write +seed=1",
      "+test=reg_reset +seed=1",
      "+test=reset_min +reset=core +seed=1",
      "+test=reset_min +reset=reg +seed=2",
      "+test=reset_min +reset=both +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/teq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/walleye_teq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
