{
  "top": "maia_bisr",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maia_bisr_tb",
    "files": [
      "tb/maia_bisr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=review_a",
      "+test=review_b",
      "+test=settings",
      "+test=order",
      "+test=backpressure +seed=1",
      "+test=regs",
      "+test=reset_core +seed=2",
      "+test=reset_reg +seed=3",
      "+test=reset_both +seed=4",
      "+test=reset_min +seed=5",
      "+test=first_access"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/maia_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "maia_quad"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/maia_bisr/config.mk",
    "sdc": [
      "constraints/maia_bisr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
