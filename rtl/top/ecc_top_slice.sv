module ecc_top_slice #(
  parameter int WIDTH = 129
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic accept_enable,

  input  logic up_valid,
  output logic up_ready,
  input  logic [WIDTH-1:0] up_data,

  output logic down_valid,
  input  logic down_ready,
  output logic [WIDTH-1:0] down_data
);

  logic accept;
  logic take;
  logic main_load;
  logic skid_load;
  logic skid_valid;
  logic skid_valid_next;
  logic [WIDTH-1:0] skid_data;
  logic main_clk;
  logic skid_clk;

  assign accept = up_valid & up_ready;
  assign take = down_valid & down_ready;
  assign main_load = (~down_valid | take) & (skid_valid | accept);
  assign skid_load = accept & down_valid & ~take;
  assign skid_valid_next = skid_valid ? ~take : skid_load;

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_valid <= 1'b0;
      skid_valid <= 1'b0;
      up_ready <= 1'b0;
    end else begin
      down_valid <= (down_valid & ~take) | skid_valid | accept;
      skid_valid <= skid_valid_next;
      up_ready <= accept_enable & ~skid_valid_next;
    end
  end

  // data registers
  ecc_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  ecc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    down_data <= skid_valid ? skid_data : up_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= up_data;
  end

endmodule
