{
  "top": "txeq",
  "files": [
    "build/txeq_g34/source/rtl/txeq_pkg.sv",
    "build/txeq_g34/source/rtl/txeq.sv",
    "build/txeq_g34/source/rtl/txeq_axi.sv",
    "build/txeq_g34/source/rtl/txeq_capture.sv",
    "build/txeq_g34/source/rtl/txeq_clock_gate.sv",
    "build/txeq_g34/source/rtl/txeq_coef_bus.sv",
    "build/txeq_g34/source/rtl/txeq_ctrl.sv",
    "build/txeq_g34/source/rtl/txeq_feeder.sv",
    "build/txeq_g34/source/rtl/txeq_history.sv",
    "build/txeq_g34/source/rtl/txeq_lane.sv",
    "build/txeq_g34/source/rtl/txeq_lms.sv",
    "build/txeq_g34/source/rtl/txeq_reset.sv",
    "build/txeq_g34/source/rtl/txeq_rf_128x64.sv",
    "build/txeq_g34/source/rtl/txeq_sram_256x128.sv",
    "build/txeq_g34/source/rtl/txeq_tile.sv",
    "build/txeq_g34/source/rtl/txeq_tile_coef.sv",
    "build/txeq_g34/source/rtl/txeq_tile_input.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.882,
      "target_ns": 0.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "txeq_tb",
    "files": [
      "build/txeq_g34/source/tb/txeq_model.sv",
      "build/txeq_g34/source/tb/txeq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=capture +seed=2",
      "+test=reload +seed=3",
      "+test=resets +seed=4",
      "+test=axi_reset +seed=5",
      "+test=tags +seed=6",
      "+test=saturation +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9 +idle=0 +backpressure=70 +early=0",
      "+test=random +seed=10 +idle=60 +backpressure=0",
      "+test=hold,order +seed=11",
      "+test=rail,hold_resets,hold_workload +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/txeq_g34/source/tb/txeq_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "txeq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txeq_g34/config.mk",
    "sdc": [
      "constraints/txeq_g34.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
