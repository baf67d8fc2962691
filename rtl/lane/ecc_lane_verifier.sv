module ecc_lane_verifier
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic in_valid,
  input  syndrome_t in_syndrome,
  input  logic [5:0] in_addr,
  input  logic [1:0] in_count,
  input  logic [2:0][7:0] in_positions,
  output logic in_take,

  output logic out_valid,
  output logic [5:0] out_addr,
  output logic [1:0] out_count,
  output logic [2:0][7:0] out_positions,
  input  logic out_take,

  output logic failed,
  output logic empty
);

  logic valid;
  logic [1:0] step;
  syndrome_t sum;
  syndrome_t syndrome;
  logic summed;
  logic match;
  logic complete;
  logic [7:0] position;

  // one position per cycle, then all 28 bits must agree
  assign position = step[1] ? out_positions[2] : (step[0] ? out_positions[1] : out_positions[0]);
  assign summed = valid & (step == out_count);
  assign match = sum == syndrome;
  assign out_valid = summed & match;
  assign failed = summed & !match;
  assign complete = summed & (!match | out_take);
  assign in_take = !valid | complete;
  assign empty = !valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else if (in_take) begin
      valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      step <= '0;
      sum <= '0;
      syndrome <= in_syndrome;
      out_addr <= in_addr;
      out_count <= in_count;
      out_positions <= in_positions;
    end else if (!summed) begin
      step <= step + 2'd1;
      sum <= sum ^ position_syndrome(position);
    end
  end

endmodule
