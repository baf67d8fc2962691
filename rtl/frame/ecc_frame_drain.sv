module ecc_frame_drain
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // sequencer
  input  logic drain_start,
  input  logic drain_slot,
  input  logic drain_error,
  output logic drain_done,
  input  logic [1:0] slot_error,
  output logic drained,
  output logic slot,

  // lane flag reads
  output logic [LANES-1:0] flag_req,
  output logic [LANES-1:0] flag_req_slot,
  output logic [LANES-1:0][5:0] flag_req_addr,
  input  logic [LANES-1:0] flag_valid,
  input  logic [LANES-1:0][BEAT_BITS-1:0] flag_data,

  // frame buffer reads
  output logic left_read,
  output logic [7:0] left_row,
  output logic right_read,
  output logic [7:0] right_row,
  input  logic [3:0][BEAT_BITS-1:0] read_data,

  // output buffer
  input  logic room,
  output logic reserve,
  output logic push,
  output logic [BEAT_BITS-1:0] push_data,
  output logic push_last,
  output logic frame_error,
  input  logic last_taken
);

  // The beat is assembled in groups of 16 bits, each with its own copy of the source selects,
  // because one select register for all 128 bits is too slow to buffer within the cycle.
  localparam int GROUPS = 8;
  localparam int GROUP_BITS = BEAT_BITS / GROUPS;

  logic start_q;
  logic start_slot_q;
  logic start_error_q;
  logic [GROUPS-1:0][LANES-1:0] flag_valid_q;
  logic [LANES-1:0][BEAT_BITS-1:0] flag_data_q;

  logic active_q;
  logic slot_q;
  logic error_q;
  logic [7:0] row_q;
  logic issued_q;
  logic gap_q;
  logic request;
  logic finish;

  logic [6:1] stage_q;
  logic [4:1][7:0] stage_row_q;
  logic [6:5] stage_last_q;
  logic [3:0] source_next;
  logic [GROUPS-1:0][3:0] source_q;

  logic [LANES-1:0] flag_req_q;
  logic [LANES-1:0] flag_req_slot_q;
  logic [LANES-1:0][5:0] flag_req_addr_q;
  logic drain_done_q;

  // port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q <= 1'b0;
      start_slot_q <= 1'b0;
      start_error_q <= 1'b0;
      flag_valid_q <= '0;
    end else begin
      start_q <= drain_start;
      start_slot_q <= drain_slot;
      start_error_q <= drain_error;
      flag_valid_q <= {GROUPS{flag_valid}};
    end
  end

  always_ff @(posedge clk) begin
    flag_data_q <= flag_data;
  end

  // row requests, at most one every two cycles and only with space for both beats
  assign request = active_q & !issued_q & !gap_q & room;
  assign finish = active_q & last_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= 1'b0;
      slot_q <= 1'b0;
      error_q <= 1'b0;
      row_q <= '0;
      issued_q <= 1'b0;
      gap_q <= 1'b0;
    end else begin
      gap_q <= request;
      if (start_q) begin
        active_q <= 1'b1;
        slot_q <= start_slot_q;
        error_q <= start_error_q | slot_error[start_slot_q];
        row_q <= '0;
        issued_q <= 1'b0;
      end else begin
        if (finish) begin
          active_q <= 1'b0;
        end
        if (request) begin
          row_q <= row_q + 8'd1;
          issued_q <= &row_q;
        end
      end
    end
  end

  // flag requests to the owner lane
  for (genvar l = 0; l < LANES; l++) begin : g_request
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        flag_req_q[l] <= 1'b0;
        flag_req_slot_q[l] <= 1'b0;
        flag_req_addr_q[l] <= '0;
      end else begin
        flag_req_q[l] <= request & (row_q[7:6] == 2'(l));
        flag_req_slot_q[l] <= slot_q;
        flag_req_addr_q[l] <= row_q[5:0];
      end
    end
  end

  // Flags reach the flag registers five and six cycles after the request decision, so the
  // left memory is read at stage 3 and the right one at stage 4 to meet them.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_q <= '0;
      stage_last_q <= '0;
    end else begin
      stage_q <= {stage_q[5:1], request};
      stage_last_q[5] <= stage_q[4] & (&stage_row_q[4]);
      stage_last_q[6] <= stage_last_q[5];
    end
  end

  always_ff @(posedge clk) begin
    stage_row_q[1] <= row_q;
    stage_row_q[2] <= stage_row_q[1];
    stage_row_q[3] <= stage_row_q[2];
    stage_row_q[4] <= stage_row_q[3];
  end

  // correction, from the memory read in the cycle before and the lane that answers
  for (genvar m = 0; m < 4; m++) begin : g_source
    assign source_next[m] = (slot_q == 1'(m / 2)) & ((m % 2 == 0) ? stage_q[4] : stage_q[5]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      source_q <= '0;
    end else begin
      source_q <= {GROUPS{source_next}};
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_comb begin
      logic [GROUP_BITS-1:0] memory_word;
      logic [GROUP_BITS-1:0] flag_word;
      memory_word = '0;
      flag_word = '0;
      for (int m = 0; m < 4; m++) begin
        memory_word = memory_word | ({GROUP_BITS{source_q[g][m]}} & read_data[m][g * GROUP_BITS +: GROUP_BITS]);
      end
      for (int l = 0; l < LANES; l++) begin
        flag_word = flag_word | ({GROUP_BITS{flag_valid_q[g][l]}} & flag_data_q[l][g * GROUP_BITS +: GROUP_BITS]);
      end
      push_data[g * GROUP_BITS +: GROUP_BITS] = memory_word ^ flag_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_done_q <= 1'b0;
    end else begin
      drain_done_q <= finish;
    end
  end

  assign left_read = stage_q[3];
  assign left_row = stage_row_q[3];
  assign right_read = stage_q[4];
  assign right_row = stage_row_q[4];
  assign reserve = request;
  assign push = stage_q[5] | stage_q[6];
  assign push_last = stage_last_q[6];
  assign frame_error = error_q;
  assign drained = finish;
  assign slot = slot_q;
  assign flag_req = flag_req_q;
  assign flag_req_slot = flag_req_slot_q;
  assign flag_req_addr = flag_req_addr_q;
  assign drain_done = drain_done_q;

endmodule
