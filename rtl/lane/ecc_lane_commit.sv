module ecc_lane_commit (
  input  logic clk,
  input  logic reset_n,
  input  logic [1:0] lane_id,
  input  logic column,
  input  logic hold,

  input  logic in_valid,
  input  logic [5:0] in_addr,
  input  logic [1:0] in_count,
  input  logic [2:0][7:0] in_positions,
  output logic in_take,

  // row-pass flag flips
  output logic flip_valid,
  output logic [5:0] flip_addr,
  output logic [7:0] flip_column,
  input  logic flip_taken,

  // own syndrome cleared
  output logic zero_valid,
  output logic [5:0] zero_addr,

  // crossing updates
  output logic xb_valid,
  output logic [15:0] xb_index,
  output logic local_valid,
  output logic [15:0] local_index,

  output logic empty
);

  logic valid;
  logic [5:0] addr;
  logic [1:0] count;
  logic [2:0][7:0] positions;
  logic [1:0] next;
  logic [7:0] position;
  logic [7:0] own;
  logic [15:0] index;
  logic remote;
  logic last;
  logic ready;
  logic fire;

  assign position = next[1] ? positions[2] : (next[0] ? positions[1] : positions[0]);
  assign own = {lane_id, addr};
  assign index = column ? {position, own} : {own, position};
  assign remote = position[7:6] != lane_id;
  assign last = next == count - 2'd1;

  // one correction per cycle, none while the crossbar holds; a new word enters
  // the cycle after the last correction, which keeps the take chain short
  assign ready = valid & !hold;
  assign flip_valid = ready & !column;
  assign flip_addr = addr;
  assign flip_column = position;
  assign fire = ready & (column | flip_taken);
  assign in_take = !valid;
  assign empty = !valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
      zero_valid <= 1'b0;
      xb_valid <= 1'b0;
      xb_index <= '0;
      local_valid <= 1'b0;
    end else begin
      if (in_take) begin
        valid <= in_valid;
      end else if (fire && last) begin
        valid <= 1'b0;
      end
      zero_valid <= in_take & in_valid;
      xb_valid <= fire & remote;
      local_valid <= fire & !remote;
      if (fire && remote) begin
        xb_index <= index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      addr <= in_addr;
      count <= in_count;
      positions <= in_positions;
      next <= '0;
    end else if (fire) begin
      next <= next + 2'd1;
    end
    if (in_take && in_valid) begin
      zero_addr <= in_addr;
    end
    if (fire && !remote) begin
      local_index <= index;
    end
  end

endmodule
