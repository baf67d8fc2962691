module ecc_frame_row_syndrome
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // beat stage
  input  logic beat_valid,
  input  logic beat_half,
  input  logic [7:0] beat_row,
  input  logic [BEAT_BITS-1:0] beat_data,

  // row syndrome, valid after the right half
  output logic row_valid,
  output logic [7:0] row_index,
  output syndrome_t row_syndrome
);

  // column 128 + k contributes position_syndrome(k) scaled by (alpha^128, alpha^384, alpha^640, 1)
  localparam syndrome_t RIGHT_SCALE = position_syndrome(8'd128);

  syndrome_t partial;
  syndrome_t partial_q;
  logic partial_valid_q;
  logic partial_half_q;
  logic [7:0] partial_row_q;
  syndrome_t left_q;
  syndrome_t right;

  // half syndrome in the left half's basis
  always_comb begin
    partial = '0;
    for (int k = 0; k < BEAT_BITS; k++) begin
      partial = partial ^ ({SYN_BITS{beat_data[k]}} & position_syndrome(8'(k)));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= partial;
    partial_half_q <= beat_half;
    partial_row_q <= beat_row;
    if (partial_valid_q & !partial_half_q) begin
      left_q <= partial_q;
    end
  end

  // row syndrome
  assign right[8:0] = gf_mul(partial_q[8:0], RIGHT_SCALE[8:0]);
  assign right[17:9] = gf_mul(partial_q[17:9], RIGHT_SCALE[17:9]);
  assign right[26:18] = gf_mul(partial_q[26:18], RIGHT_SCALE[26:18]);
  assign right[27] = partial_q[27];

  assign row_valid = partial_valid_q & partial_half_q;
  assign row_index = partial_row_q;
  assign row_syndrome = left_q ^ right;

endmodule
