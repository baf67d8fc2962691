module ecc_frame_buffer
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // fill writes
  input  logic write_valid,
  input  logic write_slot,
  input  logic write_half,
  input  logic [7:0] write_row,
  input  logic [BEAT_BITS-1:0] write_data,

  // drain reads, data by slot and half
  input  logic read_slot,
  input  logic left_read,
  input  logic [7:0] left_row,
  input  logic right_read,
  input  logic [7:0] right_row,
  output logic [3:0][BEAT_BITS-1:0] read_data
);

  logic [1:0][1:0] enable_q;
  logic [1:0][1:0] write_q;
  logic [1:0][1:0][7:0] addr_q;

  // one memory per slot and half, never filled and drained at once
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic writing;
      logic reading;
      logic [7:0] read_row;

      assign writing = write_valid & (write_slot == 1'(s)) & (write_half == 1'(h));
      assign reading = ((h == 0) ? left_read : right_read) & (read_slot == 1'(s));
      assign read_row = (h == 0) ? left_row : right_row;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          enable_q[s][h] <= 1'b0;
          write_q[s][h] <= 1'b0;
        end else begin
          enable_q[s][h] <= writing | reading;
          write_q[s][h] <= writing;
        end
      end

      always_ff @(posedge clk) begin
        addr_q[s][h] <= writing ? write_row : read_row;
      end

      ecc_sram_256x128 u_ram (
        .clk(clk),
        .enable(enable_q[s][h]),
        .write(write_q[s][h]),
        .addr(addr_q[s][h]),
        .wdata(write_data),
        .rdata(read_data[2 * s + h])
      );
    end
  end

endmodule
