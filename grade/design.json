{
  "top": "sova",
  "files": [
    "build/eco/rtl/compressor_4to2.sv",
    "build/eco/rtl/squarer.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_256x128.sv",
    "build/eco/rtl/sram_64x256.sv",
    "build/eco/rtl/sova_packet.sv",
    "build/eco/rtl/sova_control.sv",
    "build/eco/rtl/sova_capture.sv",
    "build/eco/rtl/sova_kernel.sv",
    "build/eco/rtl/sova_fitter.sv",
    "build/eco/rtl/sova_expect.sv",
    "build/eco/rtl/sova_branch.sv",
    "build/eco/rtl/sova_acs.sv",
    "build/eco/rtl/sova_sova.sv",
    "build/eco/rtl/sova_softout.sv",
    "build/eco/rtl/sova.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0526,
      "target_ns": 1.0526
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
      "build/eco/tb/sova_tb.sv"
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
      "SOVA_CASE_DIR": "\"tests/cases/s8\"",
      "SOVA_SCALE_CASE_DIR": "\"tests/cases/eco/s8\""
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
      "constraints/sova_950_func.sdc"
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
