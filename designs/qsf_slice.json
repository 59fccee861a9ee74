{
  "top": "qsf_slice",
  "files": [
    "rtl/qsf_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.769,
      "target_ns": 0.769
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
      "rtl/spine/*.sv",
      "rtl/qsf_top.sv",
      "tb/qsf_top_tb.sv"
    ],
    "inc": [
      "."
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
      "tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qsf_model.py",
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
