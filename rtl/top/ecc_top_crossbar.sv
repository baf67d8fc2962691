module ecc_top_crossbar
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pass_column,

  // from the lanes
  input  logic [LANES-1:0] out_valid,
  input  logic [16*LANES-1:0] out_index,
  input  logic [LANES-1:0] busy,

  // to the lanes: input k of lane L carries lane (L + 1 + k) mod 4
  output logic [3*LANES-1:0] in_valid,
  output logic [48*LANES-1:0] in_index,
  output logic hold,
  output logic empty
);

  logic [LANES-1:0] valid;
  logic [LANES-1:0][15:0] index;
  logic [1:0] destination [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      hold <= 1'b0;
    end else begin
      valid <= out_valid;
      hold <= |busy;
    end
  end

  for (genvar source = 0; source < LANES; source++) begin : g_source
    logic index_clk;
    logic [15:0] index_q;

    ecc_clock_gate u_index_gate (
      .clk(clk),
      .enable(out_valid[source] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(index_clk)
    );

    always_ff @(posedge index_clk) begin
      index_q <= out_index[16*source +: 16];
    end

    assign index[source] = index_q;

    // owner of the crossing word: column in a row pass, row in a column pass
    assign destination[source] = pass_column ? index[source][15:14] : index[source][7:6];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_destination
    for (genvar k = 0; k < 3; k++) begin : g_input
      localparam int SOURCE = (lane + 1 + k) % LANES;

      assign in_valid[3*lane + k] = valid[SOURCE] & (destination[SOURCE] == 2'(lane));
      assign in_index[48*lane + 16*k +: 16] = index[SOURCE];
    end
  end

  assign empty = ~|valid;

endmodule
