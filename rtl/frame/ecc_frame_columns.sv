module ecc_frame_columns
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic [FRAME_SIZE-1:0] enable,
  input  logic shift,
  input  logic [SYN_BITS-2:0] contribution,
  output logic [LANES-1:0][SYN_BITS-1:0] head
);

  syndrome_t syndrome [FRAME_SIZE];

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
      .shift(shift),
      .contribution(contribution),
      .neighbour(neighbour),
      .syndrome(syndrome[c])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_head
    assign head[l] = syndrome[l * LANE_WORDS];
  end

endmodule
