module ecc_lane_reader
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic start,
  input  logic yield,

  // pass syndrome SRAM
  output logic read,
  output logic [5:0] read_addr,
  input  syndrome_t read_data,

  // nonzero words toward the locator
  output logic head_valid,
  output syndrome_t head_syndrome,
  output logic [5:0] head_addr,
  input  logic head_take,

  output logic nonzero,
  output logic idle
);

  logic reading;
  logic in_flight;
  logic [5:0] flight_addr;
  logic [1:0] queue_valid;
  syndrome_t queue_syndrome [2];
  logic [5:0] queue_addr [2];
  logic push;
  logic pop;
  logic [1:0] held;

  // a read is issued only when the queue has room for its word
  assign held = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]} + {1'b0, in_flight};
  assign read = reading & !yield & (held < 2'd2);
  assign push = in_flight & (read_data != '0);
  assign pop = queue_valid[0] & head_take;

  assign head_valid = queue_valid[0];
  assign head_syndrome = queue_syndrome[0];
  assign head_addr = queue_addr[0];
  assign nonzero = push;
  assign idle = !reading & !in_flight & !queue_valid[0] & !queue_valid[1];

  // address counter
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= read;
      if (start) begin
        reading <= 1'b1;
      end else if (read && read_addr == 6'd63) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_addr <= '0;
    end else if (read) begin
      read_addr <= read_addr + 6'd1;
    end
    flight_addr <= read_addr;
  end

  // two-entry word queue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= '0;
    end else begin
      case ({pop, push})
        2'b10: queue_valid <= {1'b0, queue_valid[1]};
        2'b01: queue_valid <= {queue_valid[0], 1'b1};
        2'b11: queue_valid <= {queue_valid[1], 1'b1};
        default: queue_valid <= queue_valid;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (queue_valid[1]) begin
        queue_syndrome[0] <= queue_syndrome[1];
        queue_addr[0] <= queue_addr[1];
        queue_syndrome[1] <= read_data;
        queue_addr[1] <= flight_addr;
      end else begin
        queue_syndrome[0] <= read_data;
        queue_addr[0] <= flight_addr;
      end
    end else if (push) begin
      if (queue_valid[0]) begin
        queue_syndrome[1] <= read_data;
        queue_addr[1] <= flight_addr;
      end else begin
        queue_syndrome[0] <= read_data;
        queue_addr[0] <= flight_addr;
      end
    end
  end

endmodule
