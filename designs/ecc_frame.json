{
  "top": "ecc_frame",
  "files": [
    "rtl/common/ecc_pkg.sv",
    "rtl/common/ecc_clock_gate.sv",
    "rtl/common/ecc_sram_256x128.sv",
    "rtl/frame/ecc_frame.sv",
    "rtl/frame/ecc_frame_buffer.sv",
    "rtl/frame/ecc_frame_column.sv",
    "rtl/frame/ecc_frame_columns.sv",
    "rtl/frame/ecc_frame_drain.sv",
    "rtl/frame/ecc_frame_fill.sv",
    "rtl/frame/ecc_frame_half_syndrome.sv",
    "rtl/frame/ecc_frame_input.sv",
    "rtl/frame/ecc_frame_output.sv",
    "rtl/frame/ecc_frame_row_syndrome.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ecc_tb",
    "files": [
      "rtl/common/ecc_sram_64x256.sv",
      "rtl/common/ecc_sram_64x28.sv",
      "rtl/common/ecc_sync.sv",
      "rtl/lane/ecc_lane.sv",
      "rtl/lane/ecc_lane_chien.sv",
      "rtl/lane/ecc_lane_commit.sv",
      "rtl/lane/ecc_lane_locator.sv",
      "rtl/lane/ecc_lane_merger.sv",
      "rtl/lane/ecc_lane_reader.sv",
      "rtl/lane/ecc_lane_rmw.sv",
      "rtl/lane/ecc_lane_verifier.sv",
      "rtl/top/ecc_top.sv",
      "rtl/top/ecc_top_crossbar.sv",
      "rtl/top/ecc_top_link.sv",
      "rtl/top/ecc_top_regs.sv",
      "rtl/top/ecc_top_sequencer.sv",
      "rtl/top/ecc_top_slice.sv",
      "models/fakeram7_64x256.v",
      "models/fakeram7_64x28.v",
      "tb/ecc_model_pkg.sv",
      "tb/ecc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_frame",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=framing",
      "+test=uncorrectable",
      "+test=stress",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=review",
      "+test=random +seed=2",
      "+test=irq_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ecc_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ecc_frame.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
