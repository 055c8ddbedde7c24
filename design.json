{
  "top": "kfdp_top",
  "files": ["rtl/kfdp_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kfdp_tb",
    "files": ["tb/kfdp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/kfdp_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "kfdp_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/kfdp_top/config.mk", "sdc": ["flow/constraints/kfdp_top.func.sdc"]},
  "goal": {"figure": "bench_interior_points_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
