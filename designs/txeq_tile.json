{
  "top": "txeq_tile",
  "files": ["rtl/txeq_pkg.sv", "rtl/txeq_lane.sv", "rtl/txeq_tile_input.sv", "rtl/txeq_tile_coef.sv", "rtl/txeq_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "txeq_tb",
    "files": ["rtl/txeq_reset.sv", "rtl/txeq_clock_gate.sv", "rtl/txeq_feeder.sv", "rtl/txeq_capture.sv",
              "rtl/txeq_sram_256x128.sv", "models/fakeram_256x128.sv", "rtl/txeq_history.sv",
              "rtl/txeq_rf_128x64.sv", "models/fakeregfile_128x64.sv", "rtl/txeq_lms.sv", "rtl/txeq_axi.sv",
              "rtl/txeq_ctrl.sv", "rtl/txeq_coef_bus.sv", "rtl/txeq.sv", "tb/txeq_model.sv", "tb/txeq_tb.sv"],
    "inc": [],
    "instance": "dut.u_tile_0",
    "plusargs": ["+test=workload", "+test=capture", "+test=reload", "+test=resets", "+test=axi_reset",
                 "+test=tags", "+test=saturation", "+test=random"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/txeq_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/txeq_tile/config.mk", "sdc": ["constraints/txeq_tile.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
