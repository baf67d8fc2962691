module ecc_frame_row_syndrome
  import ecc_pkg::*;
(
  input  logic clk,

  // beat stage
  input  logic beat_valid,
  input  logic beat_half,
  input  logic [7:0] beat_row,
  input  logic [1:0][SYN_BITS-1:0] beat_sum,

  // row syndrome, valid with the right half
  output logic row_valid,
  output logic [7:0] row_index,
  output syndrome_t row_syndrome
);

  // column 128 + k contributes position_syndrome(k) scaled by (alpha^128, alpha^384, alpha^640, 1)
  localparam syndrome_t RIGHT_SCALE = position_syndrome(8'd128);

  syndrome_t partial;
  syndrome_t left_q;
  syndrome_t right;

  assign partial = beat_sum[0] ^ beat_sum[1];

  always_ff @(posedge clk) begin
    if (beat_valid & !beat_half) begin
      left_q <= partial;
    end
  end

  assign right[8:0] = gf_mul(partial[8:0], RIGHT_SCALE[8:0]);
  assign right[17:9] = gf_mul(partial[17:9], RIGHT_SCALE[17:9]);
  assign right[26:18] = gf_mul(partial[26:18], RIGHT_SCALE[26:18]);
  assign right[27] = partial[27];

  assign row_valid = beat_valid & beat_half;
  assign row_index = beat_row;
  assign row_syndrome = left_q ^ right;

endmodule
