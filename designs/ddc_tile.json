{
  "top": "ddc_tile",
  "files": [
    "rtl/ddc_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/tile/ddc_tile.sv",
    "rtl/tile/tile_booth_select.sv",
    "rtl/tile/tile_coef_link.sv",
    "rtl/tile/tile_csa.sv",
    "rtl/tile/tile_csa_tree.sv",
    "rtl/tile/tile_detector.sv",
    "rtl/tile/tile_filter.sv",
    "rtl/tile/tile_kernel.sv",
    "rtl/tile/tile_lms.sv",
    "rtl/tile/tile_window.sv"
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
      "rtl/lib/coef_ram.sv",
      "rtl/lib/lb_ram.sv",
      "rtl/lib/rec_ram.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/lib/sync_cell.sv",
      "rtl/top/ahb_slave.sv",
      "rtl/top/coef_ctrl.sv",
      "rtl/top/frame_ctrl.sv",
      "rtl/top/lagoon_ddc.sv",
      "rtl/top/lb_unit.sv",
      "rtl/top/merge_stage.sv",
      "rtl/top/rec_fifo.sv",
      "rtl/top/rec_merge.sv",
      "rtl/top/reg_bridge.sv",
      "rtl/top/reg_file.sv",
      "rtl/top/stream_feeder.sv",
      "tb/ddc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile_0",
    "data": [
      "tests/cases"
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
  "model": "model/ddc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
