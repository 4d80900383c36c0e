{
  "top": "cpr_top",
  "files": [
    "rtl/cpr_sync.sv",
    "rtl/cpr_reset_sync.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_sram_256x128.sv",
    "rtl/cpr_sram_128x64.sv",
    "rtl/cpr_ahb_slave.sv",
    "rtl/cpr_regs.sv",
    "rtl/cpr_est_writer.sv",
    "rtl/cpr_combiner.sv",
    "rtl/cpr_cordic.sv",
    "rtl/cpr_sequencer.sv",
    "rtl/cpr_lane.sv",
    "rtl/cpr_reduce.sv",
    "rtl/cpr_search.sv",
    "rtl/cpr_result.sv",
    "rtl/cpr_mbist.sv",
    "rtl/cpr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cpr_tb",
    "files": [
      "tb/cpr_model_pkg.sv",
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fwd_then_rev",
      "+test=few_peers",
      "+test=exchange_order",
      "+test=malformed",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_both",
      "+test=backpressure",
      "+test=bist",
      "+test=ahb_access",
      "+test=window_edge"
    ],
    "defines": [
      "CPR_REV_B",
      "CPR_WIDE"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cpr_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "CPR_REV_B",
    "CPR_WIDE"
  ]
}
