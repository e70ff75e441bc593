{
  "top": "maia_quad",
  "files": [
    "rtl/maia_sram_256x128.sv",
    "rtl/maia_clock_gate.sv",
    "rtl/maia_sync.sv",
    "rtl/maia_quad*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "maia_bisr_tb",
    "files": [
      "rtl/maia_sram_256x64.sv",
      "rtl/maia_sram_128x64.sv",
      "rtl/maia_clock_mux.sv",
      "rtl/maia_bisr.sv",
      "rtl/maia_summary_rx.sv",
      "rtl/maia_record_buffer.sv",
      "rtl/maia_fuse_tx.sv",
      "rtl/maia_crc16.sv",
      "rtl/maia_reg_port.sv",
      "rtl/maia_reg_file.sv",
      "rtl/maia_settings_bank.sv",
      "rtl/maia_clock_control.sv",
      "rtl/maia_phase_gen.sv",
      "rtl/maia_alloc*.sv",
      "tb/maia_bisr_tb*.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_quad0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/maia_quad/config.mk",
    "sdc": [
      "constraints/maia_quad_func.sdc"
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
