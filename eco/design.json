{
  "top": "rbe",
  "files": [
    "build/eco/src/rtl/rbe_pkg.sv",
    "build/eco/src/rtl/rbe.sv",
    "build/eco/src/rtl/rbe_apb.sv",
    "build/eco/src/rtl/rbe_chain.sv",
    "build/eco/src/rtl/rbe_clock_gate.sv",
    "build/eco/src/rtl/rbe_dw_lane.sv",
    "build/eco/src/rtl/rbe_dw_seq.sv",
    "build/eco/src/rtl/rbe_flag_sync.sv",
    "build/eco/src/rtl/rbe_issue.sv",
    "build/eco/src/rtl/rbe_lbuf.sv",
    "build/eco/src/rtl/rbe_obuf.sv",
    "build/eco/src/rtl/rbe_pp.sv",
    "build/eco/src/rtl/rbe_pw_lane.sv",
    "build/eco/src/rtl/rbe_pw_seq.sv",
    "build/eco/src/rtl/rbe_requant.sv",
    "build/eco/src/rtl/rbe_res.sv",
    "build/eco/src/rtl/rbe_reset_sync.sv",
    "build/eco/src/rtl/rbe_scan_ports.sv",
    "build/eco/src/rtl/rbe_seq.sv",
    "build/eco/src/rtl/rbe_skid.sv",
    "build/eco/src/rtl/rbe_sram_sp.sv",
    "build/eco/src/rtl/rbe_sram_tp.sv",
    "build/eco/src/rtl/rbe_sync.sv",
    "build/eco/src/rtl/rbe_wts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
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
      "build/eco/src/tb/rbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=shapes +cases=build/eco/src/tests/cases",
      "+test=paced +seed=3 +cases=build/eco/src/tests/cases",
      "+test=stall +seed=5 +cases=build/eco/src/tests/cases",
      "+test=passthru +seed=7 +cases=build/eco/src/tests/cases",
      "+test=b2b +cases=build/eco/src/tests/cases",
      "+test=corereset +seed=11 +cases=build/eco/src/tests/cases",
      "+test=apbreset +seed=13 +cases=build/eco/src/tests/cases",
      "+test=errors +cases=build/eco/src/tests/cases",
      "+test=arith +cases=build/eco/src/tests/cases",
      "+test=apb +cases=build/eco/src/tests/cases",
      "+test=scan +cases=build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/rbe_model.py",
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
