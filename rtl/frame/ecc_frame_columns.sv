module ecc_frame_columns
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [FRAME_SIZE-1:0] enable,
  input  logic shift_next,
  input  logic [SYN_BITS-2:0] contribution,
  output logic [LANES-1:0][SYN_BITS-1:0] head
);

  // one copy of the shift select for every eight columns, to keep its tree shallow
  localparam int SHIFT_COLUMNS = 8;

  syndrome_t syndrome [FRAME_SIZE];
  logic [FRAME_SIZE/SHIFT_COLUMNS-1:0] shift_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shift_q <= '1;
    end else begin
      shift_q <= {(FRAME_SIZE / SHIFT_COLUMNS){shift_next}};
    end
  end

  // each lane's 64 columns form one shift chain towards its lowest column
  for (genvar c = 0; c < FRAME_SIZE; c++) begin : g_column
    syndrome_t neighbour;

    if (c % LANE_WORDS == LANE_WORDS - 1) begin : g_tail
      assign neighbour = '0;
    end else begin : g_link
      assign neighbour = syndrome[c + 1];
    end

    ecc_frame_column u_column (
      .clk(clk),
      .enable(enable[c]),
      .scan_en(scan_en),
      .shift(shift_q[c / SHIFT_COLUMNS]),
      .contribution(contribution),
      .neighbour(neighbour),
      .syndrome(syndrome[c])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_head
    assign head[l] = syndrome[l * LANE_WORDS];
  end

endmodule
