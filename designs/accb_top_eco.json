{
  "top": "accb_top",
  "files": [
    "build/eco/rtl/accb_pkg.sv",
    "build/eco/rtl/accb_clk_gate.sv",
    "build/eco/rtl/accb_sync2.sv",
    "build/eco/rtl/accb_reset_sync.sv",
    "build/eco/rtl/accb_sram_128x64.sv",
    "build/eco/rtl/accb_bank_arbiter.sv",
    "build/eco/rtl/accb_bank_drain_read.sv",
    "build/eco/rtl/accb_bank_hazard.sv",
    "build/eco/rtl/accb_bank_input.sv",
    "build/eco/rtl/accb_bank_lane.sv",
    "build/eco/rtl/accb_bank_merge.sv",
    "build/eco/rtl/accb_bank_remainder.sv",
    "build/eco/rtl/accb_bank.sv",
    "build/eco/rtl/accb_drain_exponents.sv",
    "build/eco/rtl/accb_drain_fp64.sv",
    "build/eco/rtl/accb_drain_intake.sv",
    "build/eco/rtl/accb_drain_output.sv",
    "build/eco/rtl/accb_drain_queue.sv",
    "build/eco/rtl/accb_drain_stream.sv",
    "build/eco/rtl/accb_drain.sv",
    "build/eco/rtl/accb_ring_cross.sv",
    "build/eco/rtl/accb_ring_ctrl.sv",
    "build/eco/rtl/accb_ring_regs.sv",
    "build/eco/rtl/accb_top_exponent.sv",
    "build/eco/rtl/accb_top_input.sv",
    "build/eco/rtl/accb_top_lane.sv",
    "build/eco/rtl/accb_top_result.sv",
    "build/eco/rtl/accb_top_sequencer.sv",
    "build/eco/rtl/accb_top.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "accb_tb",
    "files": [
      "build/eco/tb/accb_ref_pkg.sv",
      "build/eco/tb/accb_flow_pkg.sv",
      "build/eco/tb/accb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "macros": [
    "accb_bank",
    "accb_drain",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/accb_top.func.sdc"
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