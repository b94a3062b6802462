{
  "top": "tcs",
  "files": [
    "rtl/tcs.sv",
    "rtl/tcs_clock_gate.sv",
    "rtl/tcs_config.sv",
    "rtl/tcs_gather.sv",
    "rtl/tcs_intake.sv",
    "rtl/tcs_issue.sv",
    "rtl/tcs_passthrough.sv",
    "rtl/tcs_reset_sync.sv",
    "rtl/tcs_return.sv",
    "rtl/tcs_rr_arbiter.sv",
    "rtl/tcs_slots.sv",
    "rtl/tcs_sram_desc.sv",
    "rtl/tcs_sram_fetch.sv",
    "rtl/tcs_sram_gather.sv",
    "rtl/tcs_sram_ret.sv",
    "rtl/tcs_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "srst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcs_tb",
    "files": [
      "model/tcs_model_pkg.sv",
      "tb/tcs_bench_pkg.sv",
      "tb/tcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=gradient",
      "+test=latency",
      "+test=pairs",
      "+test=stalls",
      "+test=backpressure",
      "+test=ooo",
      "+test=full",
      "+test=config",
      "+test=reset_sclk",
      "+test=reset_fclk",
      "+test=burst"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tcs_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x34",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tcs.sdc"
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