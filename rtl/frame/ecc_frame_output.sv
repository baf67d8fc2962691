module ecc_frame_output
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // space for the two beats of a requested row
  input  logic reserve,
  output logic room,

  // corrected beats
  input  logic push,
  input  logic [BEAT_BITS-1:0] push_data,
  input  logic push_last,
  input  logic frame_error,
  output logic last_taken,

  // port side
  output logic out_valid,
  input  logic out_ready,
  output logic [BEAT_BITS-1:0] out_data,
  output logic out_last,
  output logic out_error
);

  // A row's two beats are reserved at its request and released seven and eight cycles later,
  // when the port register is known to have taken them. With a request every second cycle,
  // six beats are still reserved at each request, so eight entries keep a ready sink busy.
  localparam int DEPTH = 8;

  logic [2:0] write_ptr_q;
  logic [2:0] read_ptr_q;
  logic [3:0] count_q;
  logic [2:0] head;
  logic [3:0] count;
  logic available;
  logic popped;
  logic [3:0] reserved_q;
  logic [3:0] reserved;

  logic [BEAT_BITS-1:0] entry_data [DEPTH];
  logic entry_last [DEPTH];

  logic port_enable;
  logic port_clk;
  logic out_valid_q;
  logic [BEAT_BITS-1:0] out_data_q;
  logic out_last_q;
  logic out_error_q;

  logic ready_q;
  logic loaded_q;
  logic valid_before_q;
  logic last_before_q;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = (push & (write_ptr_q == 3'(i))) | !reset_n;

    ecc_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [BEAT_BITS-1:0] data_q;
    logic last_q;

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
      last_q <= push_last;
    end

    assign entry_data[i] = data_q;
    assign entry_last[i] = last_q;
  end

  // The port register may have taken the head at the last edge, which is known only now
  // through the registered out_ready, so the head and count are corrected by that pop.
  assign popped = loaded_q & (ready_q | !valid_before_q);
  assign last_taken = ready_q & valid_before_q & last_before_q;
  assign head = read_ptr_q + {2'b0, popped};
  assign count = count_q - {3'b0, popped};
  assign available = count != 4'd0;
  assign reserved = reserved_q - {3'b0, popped};
  assign room = reserved <= 4'(DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      reserved_q <= '0;
      ready_q <= 1'b0;
      loaded_q <= 1'b0;
      valid_before_q <= 1'b0;
      last_before_q <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + {2'b0, push};
      read_ptr_q <= head;
      count_q <= count + {3'b0, push};
      reserved_q <= reserved + {2'b0, reserve, 1'b0};
      ready_q <= out_ready;
      loaded_q <= available;
      valid_before_q <= out_valid_q;
      last_before_q <= out_last_q;
    end
  end

  // port register
  // A stream at one beat per cycle must know in the same cycle whether the beat moved, so
  // out_ready drives the enable of this clock gate instead of passing through a register.
  assign port_enable = out_ready | !out_valid_q | !reset_n;

  ecc_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_enable),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
      out_last_q <= 1'b0;
      out_error_q <= 1'b0;
    end else begin
      out_valid_q <= available;
      out_data_q <= {BEAT_BITS{available}} & entry_data[head];
      out_last_q <= available & entry_last[head];
      out_error_q <= available & entry_last[head] & frame_error;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_last = out_last_q;
  assign out_error = out_error_q;

endmodule
