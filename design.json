{
  "top": "qsf_top",
  "files": [
    "rtl/qsf_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv",
    "rtl/spine/*.sv",
    "rtl/qsf_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "qsf_top_tb",
    "files": [
      "tb/qsf_top_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=throttle",
      "+test=management",
      "+test=errors",
      "+test=reset",
      "+test=deadlock",
      "+test=latency",
      "+test=workload",
      "+test=conflict",
      "+test=tracker",
      "+test=order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qsf_model.py",
  "macros": [
    "qsf_slice",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/qsf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_to_mem_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
