module ecc_frame_input
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // port side
  input  logic in_valid,
  output logic in_ready,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic in_last,

  // fill side
  input  logic take,
  input  logic open_next,
  output logic head_valid,
  output logic [BEAT_BITS-1:0] head_data,
  output logic [1:0][SYN_BITS-1:0] head_sum,
  output logic head_last
);

  // in_ready is a register, so a beat can still arrive two cycles after the buffer
  // stops offering space. Three entries cover that and keep one beat per cycle.
  localparam int DEPTH = 3;

  logic port_valid_q;
  logic [BEAT_BITS-1:0] port_data_q;
  logic port_last_q;
  logic [1:0][SYN_BITS-1:0] port_sum;
  logic offered_q;
  logic ready_q;
  logic push;

  logic [1:0] write_ptr_q;
  logic [1:0] read_ptr_q;
  logic [2:0] count_q;
  logic [2:0] count_next;
  logic [2:0] claimed;

  logic [DEPTH-1:0] entry_enable;
  logic [BEAT_BITS-1:0] entry_data [DEPTH];
  logic [1:0][SYN_BITS-1:0] entry_sum [DEPTH];
  logic entry_last [DEPTH];

  // port registers
  always_ff @(posedge clk) begin
    port_valid_q <= in_valid;
    port_data_q <= in_data;
    port_last_q <= in_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offered_q <= 1'b0;
    end else begin
      offered_q <= ready_q;
    end
  end

  assign push = port_valid_q & offered_q;

  // the half syndrome is summed on the way into the buffer, a cycle ahead of the beat stage
  ecc_frame_half_syndrome u_half_syndrome (
    .data(port_data_q),
    .sum(port_sum)
  );

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    assign entry_enable[i] = (push & (write_ptr_q == 2'(i))) | !reset_n;

    ecc_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [BEAT_BITS-1:0] data_q;
    logic [1:0][SYN_BITS-1:0] sum_q;
    logic last_q;

    always_ff @(posedge entry_clk) begin
      data_q <= port_data_q;
      sum_q <= port_sum;
      last_q <= port_last_q;
    end

    assign entry_data[i] = data_q;
    assign entry_sum[i] = sum_q;
    assign entry_last[i] = last_q;
  end

  // pointers and space
  assign count_next = count_q + {2'b0, push} - {2'b0, take};
  assign claimed = count_next + {2'b0, ready_q};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == 2'(DEPTH - 1)) ? 2'd0 : write_ptr_q + 2'd1;
      end
      if (take) begin
        read_ptr_q <= (read_ptr_q == 2'(DEPTH - 1)) ? 2'd0 : read_ptr_q + 2'd1;
      end
      count_q <= count_next;
      ready_q <= open_next & (claimed <= 3'(DEPTH - 1));
    end
  end

  assign in_ready = ready_q;
  assign head_valid = count_q != 3'd0;
  // the read pointer never reaches 3
  assign head_data = read_ptr_q[1] ? entry_data[2] : entry_data[{1'b0, read_ptr_q[0]}];
  assign head_sum = read_ptr_q[1] ? entry_sum[2] : entry_sum[{1'b0, read_ptr_q[0]}];
  assign head_last = read_ptr_q[1] ? entry_last[2] : entry_last[{1'b0, read_ptr_q[0]}];

endmodule
