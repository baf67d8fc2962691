module ecc_frame_column
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic shift,
  input  logic [SYN_BITS-2:0] contribution,
  input  syndrome_t neighbour,
  output syndrome_t syndrome
);

  logic gated_clk;
  syndrome_t syndrome_q;

  ecc_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // the gate opens only for a set bit of this column, so an open cycle always adds the row
  always_ff @(posedge gated_clk) begin
    if (shift) begin
      syndrome_q <= neighbour;
    end else begin
      syndrome_q <= syndrome_q ^ {1'b1, contribution};
    end
  end

  assign syndrome = syndrome_q;

endmodule
