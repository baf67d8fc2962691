{
  "top": "ecc_top",
  "files": [
    "build/grade_1000/src/rtl/common/ecc_pkg.sv",
    "build/grade_1000/src/rtl/common/ecc_clock_gate.sv",
    "build/grade_1000/src/rtl/common/ecc_sram_256x128.sv",
    "build/grade_1000/src/rtl/common/ecc_sram_64x256.sv",
    "build/grade_1000/src/rtl/common/ecc_sram_64x28.sv",
    "build/grade_1000/src/rtl/common/ecc_sync.sv",
    "build/grade_1000/src/rtl/lane/ecc_lane.sv",
    "build/grade_1000/src/rtl/lane/ecc_lane_chien.sv",
    "build/grade_1000/src/rtl/lane/ecc_lane_commit.sv",
    "build/grade_1000/src/rtl/lane/ecc_lane_locator.sv",
    "build/grade_1000/src/rtl/lane/ecc_lane_merger.sv",
    "build/grade_1000/src/rtl/lane/ecc_lane_reader.sv",
    "build/grade_1000/src/rtl/lane/ecc_lane_rmw.sv",
    "build/grade_1000/src/rtl/lane/ecc_lane_verifier.sv",
    "build/grade_1000/src/rtl/frame/ecc_frame.sv",
    "build/grade_1000/src/rtl/frame/ecc_frame_buffer.sv",
    "build/grade_1000/src/rtl/frame/ecc_frame_column.sv",
    "build/grade_1000/src/rtl/frame/ecc_frame_columns.sv",
    "build/grade_1000/src/rtl/frame/ecc_frame_drain.sv",
    "build/grade_1000/src/rtl/frame/ecc_frame_fill.sv",
    "build/grade_1000/src/rtl/frame/ecc_frame_half_syndrome.sv",
    "build/grade_1000/src/rtl/frame/ecc_frame_input.sv",
    "build/grade_1000/src/rtl/frame/ecc_frame_output.sv",
    "build/grade_1000/src/rtl/frame/ecc_frame_row_syndrome.sv",
    "build/grade_1000/src/rtl/top/ecc_top.sv",
    "build/grade_1000/src/rtl/top/ecc_top_crossbar.sv",
    "build/grade_1000/src/rtl/top/ecc_top_link.sv",
    "build/grade_1000/src/rtl/top/ecc_top_regs.sv",
    "build/grade_1000/src/rtl/top/ecc_top_sequencer.sv",
    "build/grade_1000/src/rtl/top/ecc_top_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ecc_tb",
    "files": [
      "build/grade_1000/src/tb/ecc_model_pkg.sv",
      "build/grade_1000/src/tb/ecc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=framing",
      "+test=uncorrectable",
      "+test=stress",
      "+test=ahb",
      "+test=reset_core,reset_window,reset_output_cut",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=review",
      "+test=random +seed=2",
      "+test=irq_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade_1000/src/tb/ecc_model_pkg.sv",
  "macros": [
    "ecc_lane",
    "ecc_frame",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ecc_top.sdc"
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
