{
  "top": "gemm_tile",
  "files": [
    "rtl/gemm_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "gemm_engine_tb",
    "files": [
      "rtl/lib/reset_sync.sv",
      "rtl/lib/sync_2ff.sv",
      "rtl/center/*.sv",
      "rtl/ring/*.sv",
      "rtl/engine/*.sv",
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
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemm_tile/config.mk",
    "sdc": [
      "constraints/gemm_tile_flow.sdc"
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
