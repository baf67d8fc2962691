module ecc_frame
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [FRAME_SCAN_CHAINS-1:0] scan_in,
  output logic [FRAME_SCAN_CHAINS-1:0] scan_out,

  // frame input
  input  logic in_valid,
  output logic in_ready,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic in_last,

  // corrected output
  output logic out_valid,
  input  logic out_ready,
  output logic [BEAT_BITS-1:0] out_data,
  output logic out_last,
  output logic out_error,

  // lane 0: syndrome load and flag read
  output logic syn0_valid,
  output logic syn0_slot,
  output logic syn0_column,
  output logic [5:0] syn0_addr,
  output logic [SYN_BITS-1:0] syn0_data,
  output logic flag0_req,
  output logic flag0_req_slot,
  output logic [5:0] flag0_req_addr,
  input  logic flag0_valid,
  input  logic [BEAT_BITS-1:0] flag0_data,

  // lane 1: syndrome load and flag read
  output logic syn1_valid,
  output logic syn1_slot,
  output logic syn1_column,
  output logic [5:0] syn1_addr,
  output logic [SYN_BITS-1:0] syn1_data,
  output logic flag1_req,
  output logic flag1_req_slot,
  output logic [5:0] flag1_req_addr,
  input  logic flag1_valid,
  input  logic [BEAT_BITS-1:0] flag1_data,

  // lane 2: syndrome load and flag read
  output logic syn2_valid,
  output logic syn2_slot,
  output logic syn2_column,
  output logic [5:0] syn2_addr,
  output logic [SYN_BITS-1:0] syn2_data,
  output logic flag2_req,
  output logic flag2_req_slot,
  output logic [5:0] flag2_req_addr,
  input  logic flag2_valid,
  input  logic [BEAT_BITS-1:0] flag2_data,

  // lane 3: syndrome load and flag read
  output logic syn3_valid,
  output logic syn3_slot,
  output logic syn3_column,
  output logic [5:0] syn3_addr,
  output logic [SYN_BITS-1:0] syn3_data,
  output logic flag3_req,
  output logic flag3_req_slot,
  output logic [5:0] flag3_req_addr,
  input  logic flag3_valid,
  input  logic [BEAT_BITS-1:0] flag3_data,

  // slot handshakes with the sequencer
  output logic fill_start,
  output logic fill_slot,
  output logic fill_done,
  output logic fill_done_slot,
  output logic fill_error,
  input  logic drain_start,
  input  logic drain_slot,
  input  logic drain_error,
  output logic drain_done
);

  logic reset_n_q;

  logic take;
  logic open_next;
  logic head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic [1:0][SYN_BITS-1:0] head_sum;
  logic head_last;

  logic beat_valid;
  logic beat_half;
  logic [7:0] beat_row;
  logic [BEAT_BITS-1:0] beat_data;
  logic [1:0][SYN_BITS-1:0] beat_sum;
  logic fill_slot_now;
  logic write_valid;
  logic write_half;
  logic [7:0] write_row;

  logic [FRAME_SIZE-1:0] column_enable;
  logic shift_next;
  logic [SYN_BITS-2:0] contribution;
  logic column_send;
  logic column_slot;
  logic [5:0] column_addr;
  logic [LANES-1:0][SYN_BITS-1:0] column_head;

  logic row_valid;
  logic [7:0] row_index;
  syndrome_t row_syndrome;

  logic drained;
  logic drain_slot_now;
  logic [1:0] slot_error;
  logic left_read;
  logic [7:0] left_row;
  logic right_read;
  logic [7:0] right_row;
  logic [3:0][BEAT_BITS-1:0] read_data;
  logic room;
  logic reserve;
  logic push;
  logic [BEAT_BITS-1:0] push_data;
  logic push_last;
  logic frame_error;
  logic last_taken;

  logic [LANES-1:0] syn_valid_q;
  logic [LANES-1:0] syn_slot_q;
  logic [LANES-1:0] syn_column_q;
  logic [LANES-1:0][5:0] syn_addr_q;
  logic [LANES-1:0][SYN_BITS-1:0] syn_data_q;

  logic [LANES-1:0] flag_req;
  logic [LANES-1:0] flag_req_slot;
  logic [LANES-1:0][5:0] flag_req_addr;
  logic [LANES-1:0] flag_valid;
  logic [LANES-1:0][BEAT_BITS-1:0] flag_data;

  // reset
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // input stage
  ecc_frame_input u_input (
    .clk(clk),
    .reset_n(reset_n_q),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .take(take),
    .open_next(open_next),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_sum(head_sum),
    .head_last(head_last)
  );

  ecc_frame_fill u_fill (
    .clk(clk),
    .reset_n(reset_n_q),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_sum(head_sum),
    .head_last(head_last),
    .take(take),
    .open_next(open_next),
    .beat_valid(beat_valid),
    .beat_half(beat_half),
    .beat_row(beat_row),
    .beat_data(beat_data),
    .beat_sum(beat_sum),
    .slot(fill_slot_now),
    .write_valid(write_valid),
    .write_half(write_half),
    .write_row(write_row),
    .column_enable(column_enable),
    .shift_next(shift_next),
    .contribution(contribution),
    .column_send(column_send),
    .column_slot(column_slot),
    .column_addr(column_addr),
    .drained(drained),
    .drained_slot(drain_slot_now),
    .slot_error(slot_error),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .fill_done(fill_done),
    .fill_done_slot(fill_done_slot),
    .fill_error(fill_error)
  );

  // syndromes
  ecc_frame_row_syndrome u_row_syndrome (
    .clk(clk),
    .beat_valid(beat_valid),
    .beat_half(beat_half),
    .beat_row(beat_row),
    .beat_sum(beat_sum),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_syndrome(row_syndrome)
  );

  ecc_frame_columns u_columns (
    .clk(clk),
    .reset_n(reset_n_q),
    .scan_en(scan_en),
    .enable(column_enable),
    .shift_next(shift_next),
    .contribution(contribution),
    .head(column_head)
  );

  // syndrome load, rows during the fill and columns after it
  for (genvar l = 0; l < LANES; l++) begin : g_syndrome_port
    logic row_hit;

    assign row_hit = row_valid & (row_index[7:6] == 2'(l));

    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        syn_valid_q[l] <= 1'b0;
        syn_slot_q[l] <= 1'b0;
        syn_column_q[l] <= 1'b0;
        syn_addr_q[l] <= '0;
        syn_data_q[l] <= '0;
      end else begin
        syn_valid_q[l] <= row_hit | column_send;
        syn_slot_q[l] <= column_send ? column_slot : fill_slot_now;
        syn_column_q[l] <= column_send;
        syn_addr_q[l] <= column_send ? column_addr : row_index[5:0];
        syn_data_q[l] <= ({SYN_BITS{row_hit}} & row_syndrome) | ({SYN_BITS{column_send}} & column_head[l]);
      end
    end
  end

  // frame buffer
  ecc_frame_buffer u_buffer (
    .clk(clk),
    .reset_n(reset_n_q),
    .write_valid(write_valid),
    .write_slot(fill_slot_now),
    .write_half(write_half),
    .write_row(write_row),
    .write_data(beat_data),
    .read_slot(drain_slot_now),
    .left_read(left_read),
    .left_row(left_row),
    .right_read(right_read),
    .right_row(right_row),
    .read_data(read_data)
  );

  // output stage
  ecc_frame_drain u_drain (
    .clk(clk),
    .reset_n(reset_n_q),
    .drain_start(drain_start),
    .drain_slot(drain_slot),
    .drain_error(drain_error),
    .drain_done(drain_done),
    .slot_error(slot_error),
    .drained(drained),
    .slot(drain_slot_now),
    .flag_req(flag_req),
    .flag_req_slot(flag_req_slot),
    .flag_req_addr(flag_req_addr),
    .flag_valid(flag_valid),
    .flag_data(flag_data),
    .left_read(left_read),
    .left_row(left_row),
    .right_read(right_read),
    .right_row(right_row),
    .read_data(read_data),
    .room(room),
    .reserve(reserve),
    .push(push),
    .push_data(push_data),
    .push_last(push_last),
    .frame_error(frame_error),
    .last_taken(last_taken)
  );

  ecc_frame_output u_output (
    .clk(clk),
    .reset_n(reset_n_q),
    .scan_en(scan_en),
    .reserve(reserve),
    .room(room),
    .push(push),
    .push_data(push_data),
    .push_last(push_last),
    .frame_error(frame_error),
    .last_taken(last_taken),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_error(out_error)
  );

  // lane ports
  assign syn0_valid = syn_valid_q[0];
  assign syn0_slot = syn_slot_q[0];
  assign syn0_column = syn_column_q[0];
  assign syn0_addr = syn_addr_q[0];
  assign syn0_data = syn_data_q[0];
  assign flag0_req = flag_req[0];
  assign flag0_req_slot = flag_req_slot[0];
  assign flag0_req_addr = flag_req_addr[0];
  assign flag_valid[0] = flag0_valid;
  assign flag_data[0] = flag0_data;

  assign syn1_valid = syn_valid_q[1];
  assign syn1_slot = syn_slot_q[1];
  assign syn1_column = syn_column_q[1];
  assign syn1_addr = syn_addr_q[1];
  assign syn1_data = syn_data_q[1];
  assign flag1_req = flag_req[1];
  assign flag1_req_slot = flag_req_slot[1];
  assign flag1_req_addr = flag_req_addr[1];
  assign flag_valid[1] = flag1_valid;
  assign flag_data[1] = flag1_data;

  assign syn2_valid = syn_valid_q[2];
  assign syn2_slot = syn_slot_q[2];
  assign syn2_column = syn_column_q[2];
  assign syn2_addr = syn_addr_q[2];
  assign syn2_data = syn_data_q[2];
  assign flag2_req = flag_req[2];
  assign flag2_req_slot = flag_req_slot[2];
  assign flag2_req_addr = flag_req_addr[2];
  assign flag_valid[2] = flag2_valid;
  assign flag_data[2] = flag2_data;

  assign syn3_valid = syn_valid_q[3];
  assign syn3_slot = syn_slot_q[3];
  assign syn3_column = syn_column_q[3];
  assign syn3_addr = syn_addr_q[3];
  assign syn3_data = syn_data_q[3];
  assign flag3_req = flag_req[3];
  assign flag3_req_slot = flag_req_slot[3];
  assign flag3_req_addr = flag_req_addr[3];
  assign flag_valid[3] = flag3_valid;
  assign flag_data[3] = flag3_data;

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
