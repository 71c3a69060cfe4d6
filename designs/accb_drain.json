{
  "top": "accb_drain",
  "files": [
    "rtl/accb_pkg.sv",
    "rtl/accb_clk_gate.sv",
    "rtl/accb_sync2.sv",
    "rtl/accb_reset_sync.sv",
    "rtl/accb_sram_128x64.sv",
    "rtl/accb_drain_exponents.sv",
    "rtl/accb_drain_fp64.sv",
    "rtl/accb_drain_intake.sv",
    "rtl/accb_drain_output.sv",
    "rtl/accb_drain_queue.sv",
    "rtl/accb_drain_stream.sv",
    "rtl/accb_drain.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "accb_tb",
    "files": [
      "models/fakeregfile_128x64.sv",
      "rtl/accb_bank_arbiter.sv",
      "rtl/accb_bank_drain_read.sv",
      "rtl/accb_bank_hazard.sv",
      "rtl/accb_bank_input.sv",
      "rtl/accb_bank_lane.sv",
      "rtl/accb_bank_merge.sv",
      "rtl/accb_bank_remainder.sv",
      "rtl/accb_bank.sv",
      "rtl/accb_ring_cross.sv",
      "rtl/accb_ring_ctrl.sv",
      "rtl/accb_ring_regs.sv",
      "rtl/accb_top_exponent.sv",
      "rtl/accb_top_input.sv",
      "rtl/accb_top_lane.sv",
      "rtl/accb_top_result.sv",
      "rtl/accb_top_sequencer.sv",
      "rtl/accb_top.sv",
      "tb/accb_ref_pkg.sv",
      "tb/accb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_drain",
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=folds",
      "+test=boundary",
      "+test=backpressure",
      "+test=protocol",
      "+test=numeric",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets_together",
      "+test=ring",
      "+test=random +seed=7"
    ]
  },
  "macros": [],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/accb_drain.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/accb_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}