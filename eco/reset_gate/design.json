{
  "top": "ecc_top",
  "files": [
    "build/reset_gate/src/rtl/common/ecc_pkg.sv",
    "build/reset_gate/src/rtl/common/ecc_clock_gate.sv",
    "build/reset_gate/src/rtl/common/ecc_sram_256x128.sv",
    "build/reset_gate/src/rtl/common/ecc_sram_64x256.sv",
    "build/reset_gate/src/rtl/common/ecc_sram_64x28.sv",
    "build/reset_gate/src/rtl/common/ecc_sync.sv",
    "build/reset_gate/src/rtl/lane/ecc_lane.sv",
    "build/reset_gate/src/rtl/lane/ecc_lane_chien.sv",
    "build/reset_gate/src/rtl/lane/ecc_lane_commit.sv",
    "build/reset_gate/src/rtl/lane/ecc_lane_locator.sv",
    "build/reset_gate/src/rtl/lane/ecc_lane_merger.sv",
    "build/reset_gate/src/rtl/lane/ecc_lane_reader.sv",
    "build/reset_gate/src/rtl/lane/ecc_lane_rmw.sv",
    "build/reset_gate/src/rtl/lane/ecc_lane_verifier.sv",
    "build/reset_gate/src/rtl/frame/ecc_frame.sv",
    "build/reset_gate/src/rtl/frame/ecc_frame_buffer.sv",
    "build/reset_gate/src/rtl/frame/ecc_frame_column.sv",
    "build/reset_gate/src/rtl/frame/ecc_frame_columns.sv",
    "build/reset_gate/src/rtl/frame/ecc_frame_drain.sv",
    "build/reset_gate/src/rtl/frame/ecc_frame_fill.sv",
    "build/reset_gate/src/rtl/frame/ecc_frame_half_syndrome.sv",
    "build/reset_gate/src/rtl/frame/ecc_frame_input.sv",
    "build/reset_gate/src/rtl/frame/ecc_frame_output.sv",
    "build/reset_gate/src/rtl/frame/ecc_frame_row_syndrome.sv",
    "build/reset_gate/src/rtl/top/ecc_top.sv",
    "build/reset_gate/src/rtl/top/ecc_top_crossbar.sv",
    "build/reset_gate/src/rtl/top/ecc_top_link.sv",
    "build/reset_gate/src/rtl/top/ecc_top_regs.sv",
    "build/reset_gate/src/rtl/top/ecc_top_sequencer.sv",
    "build/reset_gate/src/rtl/top/ecc_top_slice.sv"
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
      "build/reset_gate/src/tb/ecc_model_pkg.sv",
      "build/reset_gate/src/tb/ecc_tb.sv"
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
  "model": "build/reset_gate/src/tb/ecc_model_pkg.sv",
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
