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

  // the half syndrome is summed in four groups of 32 columns, one register stage apart
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = BEAT_BITS / GROUPS;

  syndrome_t group_sum [GROUPS];
  syndrome_t group_q [GROUPS];
  logic group_valid_q;
  logic group_half_q;
  logic [7:0] group_row_q;
  syndrome_t partial;
  syndrome_t left_q;
  syndrome_t right;

  // group sums in the left half's basis
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_comb begin
      group_sum[g] = '0;
      for (int k = g * GROUP_BITS; k < (g + 1) * GROUP_BITS; k++) begin
        group_sum[g] = group_sum[g] ^ ({SYN_BITS{beat_data[k]}} & position_syndrome(8'(k)));
      end
    end

    always_ff @(posedge clk) begin
      group_q[g] <= group_sum[g];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid_q <= 1'b0;
    end else begin
      group_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_half_q <= beat_half;
    group_row_q <= beat_row;
  end

  // half syndrome
  always_comb begin
    partial = '0;
    for (int g = 0; g < GROUPS; g++) begin
      partial = partial ^ group_q[g];
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid_q & !group_half_q) begin
      left_q <= partial;
    end
  end

  // row syndrome
  assign right[8:0] = gf_mul(partial[8:0], RIGHT_SCALE[8:0]);
  assign right[17:9] = gf_mul(partial[17:9], RIGHT_SCALE[17:9]);
  assign right[26:18] = gf_mul(partial[26:18], RIGHT_SCALE[26:18]);
  assign right[27] = partial[27];

  assign row_valid = group_valid_q & group_half_q;
  assign row_index = group_row_q;
  assign row_syndrome = left_q ^ right;

endmodule
