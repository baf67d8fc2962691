module ecc_lane_rmw (
  input  logic clk,
  input  logic reset_n,
  input  logic head_valid,
  input  logic [5:0] head_addr,
  output logic pop,
  output logic merge,
  output logic sram_read,
  output logic sram_write,
  output logic [5:0] sram_addr,
  output logic fetch,
  output logic idle
);

  logic open_word;
  logic [5:0] word_addr;
  logic busy;

  // fetch: read data of word_addr arrives; open: the word is held in the datapath
  assign busy = fetch | open_word;
  assign merge = busy & head_valid & (head_addr == word_addr);
  assign sram_read = !busy & head_valid;
  assign sram_write = busy & !merge;
  assign pop = sram_read | merge;
  assign sram_addr = busy ? word_addr : head_addr;
  assign idle = !busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch <= 1'b0;
      open_word <= 1'b0;
    end else begin
      fetch <= sram_read;
      open_word <= merge;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_read) begin
      word_addr <= head_addr;
    end
  end

endmodule
