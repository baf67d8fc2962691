module ecc_lane
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] lane_id,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  // syndrome load
  input  logic syn_valid,
  input  logic syn_slot,
  input  logic syn_column,
  input  logic [5:0] syn_addr,
  input  logic [SYN_BITS-1:0] syn_data,

  // flag read
  input  logic flag_req,
  input  logic flag_req_slot,
  input  logic [5:0] flag_req_addr,
  output logic flag_valid,
  output logic [BEAT_BITS-1:0] flag_data,

  // pass control
  input  logic fill_start,
  input  logic fill_slot,
  input  logic pass_start,
  input  logic pass_slot,
  input  logic pass_column,
  output logic pass_done,
  output logic pass_nonzero,
  output logic pass_failed,
  output logic [7:0] pass_corrections,

  // crossbar
  output logic xb_out_valid,
  output logic [15:0] xb_out_index,
  input  logic [2:0] xb_in_valid,
  input  logic [47:0] xb_in_index,
  output logic xb_busy,
  input  logic xb_hold
);

endmodule
