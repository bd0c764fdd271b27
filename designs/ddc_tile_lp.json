{
  "top": "ddc_tile",
  "files": [
    "build/grade_lp/src/rtl/ddc_pkg.sv",
    "build/grade_lp/src/rtl/lib/clock_gate.sv",
    "build/grade_lp/src/rtl/tile/ddc_tile.sv",
    "build/grade_lp/src/rtl/tile/tile_booth_select.sv",
    "build/grade_lp/src/rtl/tile/tile_coef_link.sv",
    "build/grade_lp/src/rtl/tile/tile_csa.sv",
    "build/grade_lp/src/rtl/tile/tile_csa_tree.sv",
    "build/grade_lp/src/rtl/tile/tile_detector.sv",
    "build/grade_lp/src/rtl/tile/tile_filter.sv",
    "build/grade_lp/src/rtl/tile/tile_kernel.sv",
    "build/grade_lp/src/rtl/tile/tile_lms.sv",
    "build/grade_lp/src/rtl/tile/tile_window.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ddc_tb",
    "files": [
      "build/grade_lp/src/rtl/lib/coef_ram.sv",
      "build/grade_lp/src/rtl/lib/lb_ram.sv",
      "build/grade_lp/src/rtl/lib/rec_ram.sv",
      "build/grade_lp/src/rtl/lib/reset_sync.sv",
      "build/grade_lp/src/rtl/lib/sync_cell.sv",
      "build/grade_lp/src/rtl/top/ahb_slave.sv",
      "build/grade_lp/src/rtl/top/coef_ctrl.sv",
      "build/grade_lp/src/rtl/top/frame_ctrl.sv",
      "build/grade_lp/src/rtl/top/lagoon_ddc.sv",
      "build/grade_lp/src/rtl/top/lb_unit.sv",
      "build/grade_lp/src/rtl/top/merge_stage.sv",
      "build/grade_lp/src/rtl/top/rec_fifo.sv",
      "build/grade_lp/src/rtl/top/rec_merge.sv",
      "build/grade_lp/src/rtl/top/reg_bridge.sv",
      "build/grade_lp/src/rtl/top/reg_file.sv",
      "build/grade_lp/src/rtl/top/stream_feeder.sv",
      "build/grade_lp/src/tb/ddc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile_0",
    "data": [
      "build/grade_lp/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=storm",
      "+test=backpressure",
      "+test=framing",
      "+test=stop_mid",
      "+test=config",
      "+test=extreme",
      "+test=threshold",
      "+test=regs",
      "+test=reset_compute",
      "+test=reset_fabric"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade_lp/src/model/ddc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
