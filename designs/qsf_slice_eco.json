{
  "top": "qsf_slice",
  "files": [
    "build/eco/src/rtl/qsf_pkg.sv",
    "build/eco/src/rtl/lib/*.sv",
    "build/eco/src/rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qsf_top_tb",
    "files": [
      "build/eco/src/rtl/spine/*.sv",
      "build/eco/src/rtl/qsf_top.sv",
      "build/eco/src/tb/qsf_top_tb.sv"
    ],
    "inc": [
      "build/eco/src"
    ],
    "instance": "dut.u_slice0",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=management",
      "+test=errors",
      "+test=reset",
      "+test=deadlock",
      "+test=latency",
      "+test=workload",
      "+test=conflict",
      "+test=tracker",
      "+test=throttle"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/qsf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/qsf_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bisnp_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
