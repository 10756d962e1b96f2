{
  "top": "gemm_engine",
  "files": [
    "rtl/gemm_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/tile/*.sv",
    "rtl/center/*.sv",
    "rtl/ring/*.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gemm_engine_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/activation_driver.sv",
      "tb/weight_driver.sv",
      "tb/result_receiver.sv",
      "tb/ring_controller.sv",
      "tb/latency_monitor.sv",
      "tb/scoreboard.sv",
      "tb/gemm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=operands +seed=2",
      "+test=stalls +seed=3",
      "+test=weights +seed=4",
      "+test=inject_once +seed=5",
      "+test=inject_persistent +seed=6",
      "+test=nan_bound +seed=7",
      "+test=resets +seed=8",
      "+test=crossings +seed=9",
      "+test=ring +seed=10",
      "+test=directed +seed=11",
      "+test=mixed +seed=12"
    ]
  },
  "spec": [
    "doc/specification.rst",
    "doc/spec/*.rst",
    "doc/interface.rst"
  ],
  "model": "model/gemm_model.py",
  "macros": [
    "gemm_tile",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemm_engine/config.mk",
    "sdc": [
      "constraints/gemm_engine_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_row",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
