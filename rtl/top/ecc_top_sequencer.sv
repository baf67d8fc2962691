module ecc_top_sequencer
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // applied configuration
  input  logic [PASS_LIMIT_BITS-1:0] pass_limit,

  // slot handshakes with the frame unit
  input  logic fill_start,
  input  logic fill_slot,
  input  logic fill_done,
  input  logic fill_done_slot,
  output logic drain_start,
  output logic drain_slot,
  output logic drain_error,
  input  logic drain_done,

  // pass control of the lanes
  output logic pass_start,
  output logic pass_slot,
  output logic pass_column,
  input  logic [LANES-1:0] pass_done,
  input  logic [LANES-1:0] pass_nonzero,
  input  logic [LANES-1:0] pass_failed,
  input  logic [8*LANES-1:0] pass_corrections,
  input  logic crossbar_empty,

  // status
  output logic busy,
  output logic corrections_valid,
  output logic [9:0] corrections
);

  logic [LANES-1:0] done_seen;
  logic [LANES-1:0] nonzero_seen;
  logic [LANES-1:0] failed_seen;
  logic [8*LANES-1:0] corrections_seen;
  logic empty_seen;
  logic empty_seen_late;

  logic [1:0] decode_count;
  logic [1:0] decode_queue;
  logic decode_push;
  logic decode_pop;
  logic [1:0] drain_count;
  logic [1:0] drain_queue_slot;
  logic [1:0] drain_queue_error;
  logic drain_push;
  logic drain_pop;
  logic drain_active;
  logic [1:0] slot_busy;

  logic decoding;
  logic [2:0] pass_age;
  logic [PASS_LIMIT_BITS-1:0] pass_number;
  logic [PASS_LIMIT_BITS-1:0] frame_limit;
  logic previous_failed;
  logic pass_end;
  logic later_pass;
  logic any_nonzero;
  logic any_corrections;
  logic clean;
  logic no_progress;
  logic limit_reached;
  logic finish;

  // lane status one register later, crossbar emptiness two: both then
  // describe the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
      empty_seen <= 1'b1;
      empty_seen_late <= 1'b1;
    end else begin
      done_seen <= pass_done;
      empty_seen <= crossbar_empty;
      empty_seen_late <= empty_seen;
    end
  end

  always_ff @(posedge clk) begin
    nonzero_seen <= pass_nonzero;
    failed_seen <= pass_failed;
    corrections_seen <= pass_corrections;
  end

  // end of pass and stop rules
  assign pass_end = decoding & (pass_age == 3'd6) & (&done_seen) & empty_seen_late;
  assign later_pass = pass_number >= 4'd2;
  assign any_nonzero = |nonzero_seen;
  assign any_corrections = |corrections_seen;
  assign clean = ~any_nonzero & later_pass & ~previous_failed;
  assign no_progress = later_pass & any_nonzero & ~any_corrections;
  assign limit_reached = pass_number >= frame_limit;
  assign finish = pass_end & (clean | no_progress | limit_reached);

  assign decode_pop = ~decoding & (decode_count != 2'd0);
  assign decode_push = fill_done;
  assign drain_push = finish;
  assign drain_pop = ~drain_active & (drain_count != 2'd0);

  // passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoding <= 1'b0;
      pass_start <= 1'b0;
      pass_slot <= 1'b0;
      pass_column <= 1'b0;
      pass_number <= '0;
      pass_age <= '0;
      frame_limit <= PASS_LIMIT_DEFAULT;
      previous_failed <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      if (pass_age != 3'd6) begin
        pass_age <= pass_age + 3'd1;
      end
      if (decode_pop) begin
        decoding <= 1'b1;
        pass_start <= 1'b1;
        pass_slot <= decode_queue[0];
        pass_column <= 1'b0;
        pass_number <= 4'd1;
        pass_age <= '0;
        frame_limit <= (pass_limit < 4'd2) ? 4'd2 : pass_limit;
        previous_failed <= 1'b0;
      end else if (finish) begin
        decoding <= 1'b0;
      end else if (pass_end) begin
        pass_start <= 1'b1;
        pass_column <= ~pass_column;
        pass_number <= pass_number + 4'd1;
        pass_age <= '0;
        previous_failed <= |failed_seen;
      end
    end
  end

  // corrections of each pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrections_valid <= 1'b0;
    end else begin
      corrections_valid <= pass_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      corrections <= {2'd0, corrections_seen[7:0]} + {2'd0, corrections_seen[15:8]}
                   + {2'd0, corrections_seen[23:16]} + {2'd0, corrections_seen[31:24]};
    end
  end

  // decode queue in fill order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_count <= 2'd0;
    end else begin
      decode_count <= decode_count + {1'b0, decode_push} - {1'b0, decode_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (decode_pop) begin
      decode_queue[0] <= (decode_count == 2'd2) ? decode_queue[1] : fill_done_slot;
    end else if (decode_push && decode_count == 2'd0) begin
      decode_queue[0] <= fill_done_slot;
    end
    if (decode_push) begin
      decode_queue[1] <= fill_done_slot;
    end
  end

  // drain queue in decode order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= 2'd0;
    end else begin
      drain_count <= drain_count + {1'b0, drain_push} - {1'b0, drain_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (drain_pop) begin
      drain_queue_slot[0] <= (drain_count == 2'd2) ? drain_queue_slot[1] : pass_slot;
      drain_queue_error[0] <= (drain_count == 2'd2) ? drain_queue_error[1] : ~clean;
    end else if (drain_push && drain_count == 2'd0) begin
      drain_queue_slot[0] <= pass_slot;
      drain_queue_error[0] <= ~clean;
    end
    if (drain_push) begin
      drain_queue_slot[1] <= pass_slot;
      drain_queue_error[1] <= ~clean;
    end
  end

  // drains, one at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_start <= 1'b0;
      drain_slot <= 1'b0;
      drain_error <= 1'b0;
      drain_active <= 1'b0;
    end else begin
      drain_start <= drain_pop;
      if (drain_pop) begin
        drain_slot <= drain_queue_slot[0];
        drain_error <= drain_queue_error[0];
        drain_active <= 1'b1;
      end else if (drain_done) begin
        drain_active <= 1'b0;
      end
    end
  end

  // slot occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
    end else begin
      if (fill_start) begin
        slot_busy[fill_slot] <= 1'b1;
      end
      if (drain_done) begin
        slot_busy[drain_slot] <= 1'b0;
      end
    end
  end

  assign busy = |slot_busy;

endmodule
