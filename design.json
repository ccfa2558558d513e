{
  "top": "rbe",
  "files": [
    "rtl/rbe_pkg.sv",
    "rtl/rbe.sv",
    "rtl/rbe_apb.sv",
    "rtl/rbe_chain.sv",
    "rtl/rbe_clock_gate.sv",
    "rtl/rbe_dw_lane.sv",
    "rtl/rbe_dw_seq.sv",
    "rtl/rbe_flag_sync.sv",
    "rtl/rbe_idle.sv",
    "rtl/rbe_issue.sv",
    "rtl/rbe_lbuf.sv",
    "rtl/rbe_obuf.sv",
    "rtl/rbe_pp.sv",
    "rtl/rbe_pw_lane.sv",
    "rtl/rbe_pw_seq.sv",
    "rtl/rbe_requant.sv",
    "rtl/rbe_res.sv",
    "rtl/rbe_reset_sync.sv",
    "rtl/rbe_scan_ports.sv",
    "rtl/rbe_seq.sv",
    "rtl/rbe_skid.sv",
    "rtl/rbe_sram_sp.sv",
    "rtl/rbe_sram_tp.sv",
    "rtl/rbe_sync.sv",
    "rtl/rbe_wts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbe_tb",
    "files": [
      "tb/rbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=paced +seed=3",
      "+test=stall +seed=5",
      "+test=passthru +seed=7",
      "+test=b2b",
      "+test=corereset +seed=11",
      "+test=apbreset +seed=13",
      "+test=errors",
      "+test=arith",
      "+test=apb",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rbe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rbe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
