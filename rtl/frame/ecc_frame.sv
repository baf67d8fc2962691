module ecc_frame
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [FRAME_SCAN_CHAINS-1:0] scan_in,
  output logic [FRAME_SCAN_CHAINS-1:0] scan_out,

  // frame input
  input  logic in_valid,
  output logic in_ready,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic in_last,

  // corrected output
  output logic out_valid,
  input  logic out_ready,
  output logic [BEAT_BITS-1:0] out_data,
  output logic out_last,
  output logic out_error,

  // lane 0: syndrome load and flag read
  output logic syn0_valid,
  output logic syn0_slot,
  output logic syn0_column,
  output logic [5:0] syn0_addr,
  output logic [SYN_BITS-1:0] syn0_data,
  output logic flag0_req,
  output logic flag0_req_slot,
  output logic [5:0] flag0_req_addr,
  input  logic flag0_valid,
  input  logic [BEAT_BITS-1:0] flag0_data,

  // lane 1: syndrome load and flag read
  output logic syn1_valid,
  output logic syn1_slot,
  output logic syn1_column,
  output logic [5:0] syn1_addr,
  output logic [SYN_BITS-1:0] syn1_data,
  output logic flag1_req,
  output logic flag1_req_slot,
  output logic [5:0] flag1_req_addr,
  input  logic flag1_valid,
  input  logic [BEAT_BITS-1:0] flag1_data,

  // lane 2: syndrome load and flag read
  output logic syn2_valid,
  output logic syn2_slot,
  output logic syn2_column,
  output logic [5:0] syn2_addr,
  output logic [SYN_BITS-1:0] syn2_data,
  output logic flag2_req,
  output logic flag2_req_slot,
  output logic [5:0] flag2_req_addr,
  input  logic flag2_valid,
  input  logic [BEAT_BITS-1:0] flag2_data,

  // lane 3: syndrome load and flag read
  output logic syn3_valid,
  output logic syn3_slot,
  output logic syn3_column,
  output logic [5:0] syn3_addr,
  output logic [SYN_BITS-1:0] syn3_data,
  output logic flag3_req,
  output logic flag3_req_slot,
  output logic [5:0] flag3_req_addr,
  input  logic flag3_valid,
  input  logic [BEAT_BITS-1:0] flag3_data,

  // slot handshakes with the sequencer
  output logic fill_start,
  output logic fill_slot,
  output logic fill_done,
  output logic fill_done_slot,
  output logic fill_error,
  input  logic drain_start,
  input  logic drain_slot,
  input  logic drain_error,
  output logic drain_done
);

endmodule
