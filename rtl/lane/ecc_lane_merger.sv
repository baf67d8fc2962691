module ecc_lane_merger
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic column,

  // updates from the input registers
  input  logic [2:0] xb_valid,
  input  logic [47:0] xb_index,
  input  logic local_valid,
  input  logic [15:0] local_index,

  // row-pass flag flips of the commit stage
  input  logic flip_valid,
  input  logic [5:0] flip_addr,
  input  logic [7:0] flip_column,
  output logic flip_taken,

  // crossing syndrome SRAM
  output logic syn_read,
  output logic syn_write,
  output logic [5:0] syn_addr,
  output syndrome_t syn_wdata,
  input  syndrome_t syn_rdata,

  // flag SRAM of the pass slot
  output logic flag_read,
  output logic flag_write,
  output logic [5:0] flag_addr,
  output logic [FRAME_SIZE-1:0] flag_wdata,
  input  logic [FRAME_SIZE-1:0] flag_rdata,

  output logic busy_next,
  output logic queue_empty,
  output logic empty
);

  localparam int DEPTH = 32;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // busy level: the deciding cycle holds at most the level plus three, then up
  // to 18 more updates enter past the input registers (three remote sources
  // for five cycles, the local one for three) while at least three leave
  localparam int BUSY_LEVEL = DEPTH - 18;

  logic [3:0] in_valid;
  logic [15:0] in_index [4];
  logic [5:0] in_addr [4];
  logic [7:0] in_position [4];
  logic [POINTER_BITS-1:0] in_slot [4];
  logic [2:0] in_count;

  logic [5:0] entry_addr [DEPTH];
  logic [7:0] entry_position [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0] count;

  logic head_valid;
  logic [5:0] head_addr;
  logic [7:0] head_position;
  logic pop;

  // update to (word, position): the crossing word and the position that it gains
  assign in_valid = {local_valid, xb_valid};
  assign in_index[0] = xb_index[15:0];
  assign in_index[1] = xb_index[31:16];
  assign in_index[2] = xb_index[47:32];
  assign in_index[3] = local_index;

  always_comb begin
    in_count = '0;
    for (int k = 0; k < 4; k++) begin
      in_addr[k] = column ? in_index[k][13:8] : in_index[k][5:0];
      in_position[k] = column ? in_index[k][7:0] : in_index[k][15:8];
      in_slot[k] = tail + POINTER_BITS'(in_count);
      in_count = in_count + {2'b0, in_valid[k]};
    end
  end

  // update queue
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int k = 0; k < 4; k++) begin
        if (in_valid[k] && in_slot[k] == POINTER_BITS'(e)) begin
          entry_addr[e] <= in_addr[k];
          entry_position[e] <= in_position[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + POINTER_BITS'(pop);
      tail <= tail + POINTER_BITS'(in_count);
      count <= count + (POINTER_BITS+1)'(in_count) - (POINTER_BITS+1)'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_addr = entry_addr[head];
  assign head_position = entry_position[head];
  assign busy_next = count + (POINTER_BITS+1)'(in_count) >= (POINTER_BITS+1)'(BUSY_LEVEL);

  // crossing syndrome read-modify-write; every cycle of an engine after the
  // first adds the contribution of the entry popped the cycle before, so the
  // position table is fed from a register
  logic syn_pop;
  logic syn_merge;
  logic syn_fetch;
  logic syn_idle;
  logic [7:0] syn_last_position;
  syndrome_t syn_open_value;
  syndrome_t syn_value;

  ecc_lane_rmw u_syn_rmw (
    .clk(clk),
    .reset_n(reset_n),
    .head_valid(head_valid),
    .head_addr(head_addr),
    .pop(syn_pop),
    .merge(syn_merge),
    .sram_read(syn_read),
    .sram_write(syn_write),
    .sram_addr(syn_addr),
    .fetch(syn_fetch),
    .idle(syn_idle)
  );

  assign pop = syn_pop;
  assign syn_value = (syn_fetch ? syn_rdata : syn_open_value) ^ position_syndrome(syn_last_position);
  assign syn_wdata = syn_value;

  always_ff @(posedge clk) begin
    if (syn_pop) begin
      syn_last_position <= head_position;
    end
    if (syn_merge) begin
      syn_open_value <= syn_value;
    end
  end

  // flag read-modify-write: queue entries in a column pass, commit flips in a row pass
  logic flag_head_valid;
  logic [5:0] flag_head_addr;
  logic [7:0] flag_head_column;
  logic flag_pop;
  logic flag_merge;
  logic flag_fetch;
  logic flag_idle;
  logic [7:0] flag_last_column;
  logic [FRAME_SIZE-1:0] flag_open_value;
  logic [FRAME_SIZE-1:0] flag_value;

  assign flag_head_valid = column ? head_valid : flip_valid;
  assign flag_head_addr = column ? head_addr : flip_addr;
  assign flag_head_column = column ? head_position : flip_column;
  assign flip_taken = !column & flag_pop;

  ecc_lane_rmw u_flag_rmw (
    .clk(clk),
    .reset_n(reset_n),
    .head_valid(flag_head_valid),
    .head_addr(flag_head_addr),
    .pop(flag_pop),
    .merge(flag_merge),
    .sram_read(flag_read),
    .sram_write(flag_write),
    .sram_addr(flag_addr),
    .fetch(flag_fetch),
    .idle(flag_idle)
  );

  assign flag_value = (flag_fetch ? flag_rdata : flag_open_value) ^ (FRAME_SIZE'(1) << flag_last_column);
  assign flag_wdata = flag_value;

  always_ff @(posedge clk) begin
    if (flag_pop) begin
      flag_last_column <= flag_head_column;
    end
    if (flag_merge) begin
      flag_open_value <= flag_value;
    end
  end

  assign queue_empty = !head_valid & syn_idle;
  assign empty = queue_empty & flag_idle;

  // assertions run only after a reset of eight cycles, because a random start
  // state before the first reset breaks them; the initial value is for simulation
  logic [3:0] assert_reset_cycles = 4'd0;
  logic assertions_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n !== 1'b0) begin
      assert_reset_cycles <= 4'd0;
    end else if (assert_reset_cycles != 4'd8) begin
      assert_reset_cycles <= assert_reset_cycles + 4'd1;
    end
    if (assert_reset_cycles == 4'd8) begin
      assertions_on <= 1'b1;
    end
  end

  // in a column pass both engines see the same queue head and move together
  property engines_in_step;
    @(posedge clk) disable iff (!assertions_on || reset_n !== 1'b1)
    column |-> flag_pop == syn_pop;
  endproperty
  assert property (engines_in_step);

  property queue_bounded;
    @(posedge clk) disable iff (!assertions_on || reset_n !== 1'b1)
    count <= (POINTER_BITS+1)'(DEPTH);
  endproperty
  assert property (queue_bounded);

endmodule
