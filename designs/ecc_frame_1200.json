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
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/grade_1200/src/rtl/top/ecc_top.sv",
      "build/grade_1200/src/rtl/top/ecc_top_crossbar.sv",
      "build/grade_1200/src/rtl/top/ecc_top_link.sv",
      "build/grade_1200/src/rtl/top/ecc_top_regs.sv",
      "build/grade_1200/src/rtl/top/ecc_top_sequencer.sv",
      "build/grade_1200/src/rtl/top/ecc_top_slice.sv",
      "models/fakeram7_64x256.v",
      "models/fakeram7_64x28.v",
      "build/grade_1200/src/tb/ecc_model_pkg.sv",
      "build/grade_1200/src/tb/ecc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_frame",
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=backpressure +period_ns=0.833",
      "+test=framing +period_ns=0.833",
      "+test=uncorrectable +period_ns=0.833",
      "+test=stress +period_ns=0.833",
      "+test=ahb +period_ns=0.833",
      "+test=reset_core +period_ns=0.833",
      "+test=reset_fabric +period_ns=0.833",
      "+test=reset_both +period_ns=0.833",
      "+test=review +period_ns=0.833",
      "+test=random +seed=2 +period_ns=0.833",
      "+test=irq_race +period_ns=0.833"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade_1200/src/tb/ecc_model_pkg.sv",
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
