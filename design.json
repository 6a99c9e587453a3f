{
  "top": "sova",
  "files": [
    "rtl/compressor_4to2.sv",
    "rtl/squarer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sova_packet.sv",
    "rtl/sova_control.sv",
    "rtl/sova_capture.sv",
    "rtl/sova_kernel.sv",
    "rtl/sova_fitter.sv",
    "rtl/sova_expect.sv",
    "rtl/sova_branch.sv",
    "rtl/sova_acs.sv",
    "rtl/sova_sova.sv",
    "rtl/sova_softout.sv",
    "rtl/sova.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sova_tb",
    "files": [
      "tb/sova_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=commands",
      "+test=errors",
      "+test=capture",
      "+test=kernel",
      "+test=reset_packet",
      "+test=reset_traffic",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=reset_min +seed=3",
      "+test=kernel_order"
    ],
    "defines": {
      "SOVA_CASE_DIR": "\"tests/cases/s8\""
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/sova_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sova_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient asynchronous multiplier",
      "Self-timed design in GaAs: a parallel multiplier"
    ]
  }
}
