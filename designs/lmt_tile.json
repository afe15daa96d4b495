{
  "top": "lmt_tile",
  "files": ["rtl/lmt_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lmt_tile_tb",
    "files": ["tb/lmt_ref_model.sv", "tb/lmt_tile_tb.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lmt_ref_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/lmt_tile/setup.tcl", "sdc": ["constraints/lmt_tile.func.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
