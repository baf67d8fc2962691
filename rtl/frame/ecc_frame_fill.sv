module ecc_frame_fill
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // input buffer
  input  logic head_valid,
  input  logic [BEAT_BITS-1:0] head_data,
  input  logic [1:0][SYN_BITS-1:0] head_sum,
  input  logic head_last,
  output logic take,
  output logic open_next,

  // beat stage
  output logic beat_valid,
  output logic beat_half,
  output logic [7:0] beat_row,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic [1:0][SYN_BITS-1:0] beat_sum,
  output logic slot,

  // frame buffer write, one cycle ahead of the beat stage
  output logic write_valid,
  output logic write_half,
  output logic [7:0] write_row,

  // column accumulators
  output logic [FRAME_SIZE-1:0] column_enable,
  output logic shift_next,
  output logic [SYN_BITS-2:0] contribution,
  output logic column_send,
  output logic column_slot,
  output logic [5:0] column_addr,

  // slot state
  input  logic drained,
  input  logic drained_slot,
  output logic [1:0] slot_error,

  // slot handshakes
  output logic fill_start,
  output logic fill_slot,
  output logic fill_done,
  output logic fill_done_slot,
  output logic fill_error
);

  typedef enum logic [2:0] {
    MODE_CLEAR,
    MODE_FILL,
    MODE_PAD,
    MODE_SEND,
    MODE_DROP
  } mode_t;

  mode_t mode_q;
  mode_t mode_next;
  logic [8:0] beat_q;
  logic [5:0] count_q;
  logic slot_q;
  logic slot_next;
  logic [1:0] held_q;
  logic [1:0] held_next;
  logic accept_q;
  logic error_q;
  logic drop_q;
  logic [1:0] slot_error_q;

  logic taking;
  logic loading;
  logic last_beat;
  logic send_end;
  logic [BEAT_BITS-1:0] data_next;
  logic [FRAME_SIZE-1:0] enable_next;

  logic beat_valid_q;
  logic beat_half_q;
  logic [7:0] beat_row_q;
  logic [BEAT_BITS-1:0] beat_data_q;
  logic [1:0][SYN_BITS-1:0] beat_sum_q;
  logic [FRAME_SIZE-1:0] column_enable_q;
  logic [SYN_BITS-2:0] contribution_q;
  logic column_send_q;
  logic column_slot_q;
  logic [5:0] column_addr_q;

  logic done_q;
  logic done_slot_q;
  logic done_error_q;
  logic fill_start_q;
  logic fill_slot_q;
  logic fill_done_q;
  logic fill_done_slot_q;
  logic fill_error_q;

  // beat selection, with the mode and slot checks taken a cycle early into accept_q
  assign take = head_valid & accept_q;
  assign taking = take & (mode_q == MODE_FILL);
  assign loading = taking | (mode_q == MODE_PAD);
  assign last_beat = &beat_q;
  assign send_end = (mode_q == MODE_SEND) & (&count_q);
  assign data_next = {BEAT_BITS{taking}} & head_data;

  // frame sequence
  always_comb begin
    mode_next = mode_q;
    case (mode_q)
      // the accumulators have no reset, so a full shift clears them before the first frame
      MODE_CLEAR: begin
        if (&count_q) begin
          mode_next = MODE_FILL;
        end
      end
      MODE_FILL: begin
        if (taking & last_beat) begin
          mode_next = MODE_SEND;
        end else if (taking & head_last) begin
          mode_next = MODE_PAD;
        end
      end
      MODE_PAD: begin
        if (last_beat) begin
          mode_next = MODE_SEND;
        end
      end
      MODE_SEND: begin
        if (send_end & drop_q) begin
          mode_next = MODE_DROP;
        end else if (send_end) begin
          mode_next = MODE_FILL;
        end
      end
      MODE_DROP: begin
        if (take & head_last) begin
          mode_next = MODE_FILL;
        end
      end
      default: begin
        mode_next = MODE_CLEAR;
      end
    endcase
  end

  // slot ownership
  assign slot_next = slot_q ^ send_end;

  for (genvar s = 0; s < 2; s++) begin : g_held
    assign held_next[s] = (held_q[s] | (send_end & (slot_q == 1'(s)))) & !(drained & (drained_slot == 1'(s)));
  end

  assign open_next = ((mode_next == MODE_FILL) | (mode_next == MODE_DROP)) & !held_next[slot_next];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode_q <= MODE_CLEAR;
      beat_q <= '0;
      count_q <= '0;
      slot_q <= 1'b0;
      held_q <= '0;
      accept_q <= 1'b0;
      error_q <= 1'b0;
      drop_q <= 1'b0;
      slot_error_q <= '0;
    end else begin
      mode_q <= mode_next;
      slot_q <= slot_next;
      held_q <= held_next;
      accept_q <= open_next;
      if (loading) begin
        beat_q <= beat_q + 9'd1;
      end
      if ((mode_q == MODE_CLEAR) | (mode_q == MODE_SEND)) begin
        count_q <= count_q + 6'd1;
      end
      if (send_end) begin
        error_q <= 1'b0;
        drop_q <= 1'b0;
        slot_error_q[slot_q] <= error_q;
      end else if (taking) begin
        error_q <= error_q | (last_beat ^ head_last);
        drop_q <= last_beat & !head_last;
      end
    end
  end

  // beat stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= loading;
    end
  end

  always_ff @(posedge clk) begin
    beat_half_q <= beat_q[0];
    beat_row_q <= beat_q[8:1];
    beat_data_q <= data_next;
    for (int g = 0; g < 2; g++) begin
      beat_sum_q[g] <= {SYN_BITS{taking}} & head_sum[g];
    end
  end

  // contribution of the beat stage's row, stepped by alpha, alpha^3 and alpha^5 per row
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      contribution_q <= {9'd1, 9'd1, 9'd1};
    end else if (loading & (beat_q == 9'd0)) begin
      contribution_q <= {9'd1, 9'd1, 9'd1};
    end else if (loading & !beat_q[0]) begin
      contribution_q[8:0] <= gf_mul(contribution_q[8:0], 9'd2);
      contribution_q[17:9] <= gf_mul(contribution_q[17:9], 9'd8);
      contribution_q[26:18] <= gf_mul(contribution_q[26:18], 9'd32);
    end
  end

  // column clock enables, one per column, open for the set bits of the column's half
  assign shift_next = (mode_q == MODE_CLEAR) | (mode_q == MODE_SEND);

  for (genvar k = 0; k < BEAT_BITS; k++) begin : g_enable
    assign enable_next[k] = data_next[k] & !beat_q[0];
    assign enable_next[BEAT_BITS + k] = data_next[k] & beat_q[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_enable_q <= '1;
      column_send_q <= 1'b0;
      column_slot_q <= 1'b0;
      column_addr_q <= '0;
    end else begin
      column_enable_q <= enable_next | {FRAME_SIZE{shift_next}};
      column_send_q <= mode_q == MODE_SEND;
      column_slot_q <= slot_q;
      column_addr_q <= count_q;
    end
  end

  // slot handshakes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_q <= 1'b0;
      done_slot_q <= 1'b0;
      done_error_q <= 1'b0;
      fill_start_q <= 1'b0;
      fill_slot_q <= 1'b0;
      fill_done_q <= 1'b0;
      fill_done_slot_q <= 1'b0;
      fill_error_q <= 1'b0;
    end else begin
      done_q <= send_end;
      done_slot_q <= slot_q;
      done_error_q <= error_q;
      fill_start_q <= taking & (beat_q == 9'd0);
      fill_slot_q <= slot_q;
      fill_done_q <= done_q;
      if (done_q) begin
        fill_done_slot_q <= done_slot_q;
        fill_error_q <= done_error_q;
      end
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_half = beat_half_q;
  assign beat_row = beat_row_q;
  assign beat_data = beat_data_q;
  assign beat_sum = beat_sum_q;
  assign slot = slot_q;
  assign write_valid = loading;
  assign write_half = beat_q[0];
  assign write_row = beat_q[8:1];
  assign column_enable = column_enable_q;
  assign contribution = contribution_q;
  assign column_send = column_send_q;
  assign column_slot = column_slot_q;
  assign column_addr = column_addr_q;
  assign slot_error = slot_error_q;
  assign fill_start = fill_start_q;
  assign fill_slot = fill_slot_q;
  assign fill_done = fill_done_q;
  assign fill_done_slot = fill_done_slot_q;
  assign fill_error = fill_error_q;

endmodule
