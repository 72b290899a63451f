{
  "top": "prach_engine",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "beam_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "beam_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_engine_tb",
    "files": [
      "tb/prach_model.sv",
      "tb/prach_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=descent",
      "+test=occasions",
      "+test=config",
      "+test=core_reset",
      "+test=beam_reset",
      "+test=resets",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/prach_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/prach_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_profile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
