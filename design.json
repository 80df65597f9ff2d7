{
  "top": "perthite_itd",
  "files": [
    "rtl/itd_pkg.sv",
    "rtl/itd_sync.sv",
    "rtl/itd_clock_gate.sv",
    "rtl/itd_sram.sv",
    "rtl/itd_lane.sv",
    "rtl/itd_sched.sv",
    "rtl/itd_bank.sv",
    "rtl/itd_xbar_ret.sv",
    "rtl/itd_missq.sv",
    "rtl/itd_compress.sv",
    "rtl/itd_mul24.sv",
    "rtl/itd_round.sv",
    "rtl/itd_recip.sv",
    "rtl/itd_square.sv",
    "rtl/itd_rotation.sv",
    "rtl/itd_decode.sv",
    "rtl/itd_cdc.sv",
    "rtl/itd_ahb.sv",
    "rtl/perthite_itd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "sync": false
    }
  ],
  "bench": {
    "top": "perthite_itd_tb",
    "files": [
      "tb/perthite_itd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/records.hex",
      "tests/cases/records_edge.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=merge",
      "+test=late_merge",
      "+test=counters",
      "+test=invalidate",
      "+test=missq_full",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=write_grant",
      "+test=starvation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/itd_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/perthite_itd_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
