{
  "top": "olm_slice",
  "files": [
    "rtl/olm_pkg.sv",
    "rtl/olm_clock_gate.sv",
    "rtl/olm_sram_256x128.sv",
    "rtl/olm_modify.sv",
    "rtl/olm_bank.sv",
    "rtl/olm_req_port.sv",
    "rtl/olm_hash.sv",
    "rtl/olm_req_xbar.sv",
    "rtl/olm_gnt_xbar.sv",
    "rtl/olm_config.sv",
    "rtl/olm_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.1765, "target_ns": 1.1765}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "olm_tb",
    "files": ["tb/olm_tb_pkg.sv", "tb/olm_tb.sv"],
    "inc": [],
    "data": ["tests/cases/model_counterexamples.txt", "tests/cases/bench_cases.txt"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=window",
      "+test=config",
      "+test=errors",
      "+test=grant_saturation",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=model_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/olm_tb_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/olm_slice_func.sdc"]},
  "goal": {"figure": "bench_ops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
