{
  "top": "txeq_tile",
  "files": ["rtl/txeq_pkg.sv", "rtl/txeq_lane.sv", "rtl/txeq_tile_input.sv", "rtl/txeq_tile_coef.sv", "rtl/txeq_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.882, "target_ns": 0.882}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "txeq_tile_tb",
    "files": ["tb/txeq_tile_model.sv", "tb/txeq_tile_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +seed=1", "+test=resets +seed=2", "+test=coef +seed=3", "+test=saturation +seed=4",
                 "+test=edges +seed=5", "+test=random +seed=6", "+test=random +seed=7", "+test=resets +seed=8",
                 "+test=random +seed=9"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/txeq_tile_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/txeq_tile_g34/config.mk", "sdc": ["constraints/txeq_tile_g34.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
