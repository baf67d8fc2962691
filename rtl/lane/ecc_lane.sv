module ecc_lane
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] lane_id,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  // syndrome load
  input  logic syn_valid,
  input  logic syn_slot,
  input  logic syn_column,
  input  logic [5:0] syn_addr,
  input  logic [SYN_BITS-1:0] syn_data,

  // flag read
  input  logic flag_req,
  input  logic flag_req_slot,
  input  logic [5:0] flag_req_addr,
  output logic flag_valid,
  output logic [BEAT_BITS-1:0] flag_data,

  // pass control
  input  logic fill_start,
  input  logic fill_slot,
  input  logic pass_start,
  input  logic pass_slot,
  input  logic pass_column,
  output logic pass_done,
  output logic pass_nonzero,
  output logic pass_failed,
  output logic [7:0] pass_corrections,

  // crossbar
  output logic xb_out_valid,
  output logic [15:0] xb_out_index,
  input  logic [2:0] xb_in_valid,
  input  logic [47:0] xb_in_index,
  output logic xb_busy,
  input  logic xb_hold
);

  // boundary registers
  logic reset_n;
  logic [1:0] lane;
  logic syn_valid_q;
  logic syn_slot_q;
  logic syn_column_q;
  logic [5:0] syn_addr_q;
  syndrome_t syn_data_q;
  logic flag_req_q;
  logic flag_req_slot_q;
  logic [5:0] flag_req_addr_q;
  logic fill_start_q;
  logic fill_slot_q;
  logic pass_start_q;
  logic pass_slot_q;
  logic pass_column_q;
  logic [2:0] xb_in_valid_q;
  logic [47:0] xb_in_index_q;
  logic xb_hold_q;

  // plain flops, so no gate stands between a port and its register; they are
  // reloaded every cycle and the top holds the ports idle while in reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    lane <= lane_id;
    syn_valid_q <= syn_valid;
    syn_slot_q <= syn_slot;
    syn_column_q <= syn_column;
    syn_addr_q <= syn_addr;
    syn_data_q <= syn_data;
    flag_req_q <= flag_req;
    flag_req_slot_q <= flag_req_slot;
    flag_req_addr_q <= flag_req_addr;
    fill_start_q <= fill_start;
    fill_slot_q <= fill_slot;
    pass_start_q <= pass_start;
    pass_slot_q <= pass_slot;
    pass_column_q <= pass_column;
    xb_in_valid_q <= xb_in_valid;
    xb_in_index_q <= xb_in_index;
    xb_hold_q <= xb_hold;
  end

  assign scan_out = '0;

  // pass slot and direction
  logic slot;
  logic column;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot <= 1'b0;
      column <= 1'b0;
    end else if (pass_start_q) begin
      slot <= pass_slot_q;
      column <= pass_column_q;
    end
  end

  // decoding pipeline
  logic reader_read;
  logic [5:0] reader_addr;
  syndrome_t reader_data;
  logic word_valid;
  syndrome_t word_syndrome;
  logic [5:0] word_addr;
  logic word_take;
  logic word_nonzero;
  logic reader_idle;

  logic located_valid;
  gf_t located_sigma2;
  gf_t located_sigma3;
  syndrome_t located_syndrome;
  logic [5:0] located_addr;
  logic located_take;
  logic locator_empty;

  logic found_valid;
  syndrome_t found_syndrome;
  logic [5:0] found_addr;
  logic [1:0] found_count;
  logic [2:0][7:0] found_positions;
  logic found_take;
  logic chien_empty;

  logic verified_valid;
  logic [5:0] verified_addr;
  logic [1:0] verified_count;
  logic [2:0][7:0] verified_positions;
  logic verified_take;
  logic verify_failed;
  logic verifier_empty;

  logic flip_valid;
  logic [5:0] flip_addr;
  logic [7:0] flip_column;
  logic flip_taken;
  logic zero_valid;
  logic [5:0] zero_addr;
  logic xb_valid;
  logic [15:0] xb_index;
  logic local_valid;
  logic [15:0] local_index;
  logic commit_empty;

  ecc_lane_reader u_reader (
    .clk(clk),
    .reset_n(reset_n),
    .start(pass_start_q),
    .yield(zero_valid),
    .read(reader_read),
    .read_addr(reader_addr),
    .read_data(reader_data),
    .head_valid(word_valid),
    .head_syndrome(word_syndrome),
    .head_addr(word_addr),
    .head_take(word_take),
    .nonzero(word_nonzero),
    .idle(reader_idle)
  );

  ecc_lane_locator u_locator (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(word_valid),
    .in_syndrome(word_syndrome),
    .in_addr(word_addr),
    .in_take(word_take),
    .out_valid(located_valid),
    .out_sigma2(located_sigma2),
    .out_sigma3(located_sigma3),
    .out_syndrome(located_syndrome),
    .out_addr(located_addr),
    .out_take(located_take),
    .empty(locator_empty)
  );

  ecc_lane_chien u_chien (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(located_valid),
    .in_sigma1(located_syndrome[8:0]),
    .in_sigma2(located_sigma2),
    .in_sigma3(located_sigma3),
    .in_syndrome(located_syndrome),
    .in_addr(located_addr),
    .in_take(located_take),
    .out_valid(found_valid),
    .out_syndrome(found_syndrome),
    .out_addr(found_addr),
    .out_count(found_count),
    .out_positions(found_positions),
    .out_take(found_take),
    .empty(chien_empty)
  );

  ecc_lane_verifier u_verifier (
    .clk(clk),
    .reset_n(reset_n),
    .in_valid(found_valid),
    .in_syndrome(found_syndrome),
    .in_addr(found_addr),
    .in_count(found_count),
    .in_positions(found_positions),
    .in_take(found_take),
    .out_valid(verified_valid),
    .out_addr(verified_addr),
    .out_count(verified_count),
    .out_positions(verified_positions),
    .out_take(verified_take),
    .failed(verify_failed),
    .empty(verifier_empty)
  );

  ecc_lane_commit u_commit (
    .clk(clk),
    .reset_n(reset_n),
    .lane_id(lane),
    .column(column),
    .hold(xb_hold_q),
    .in_valid(verified_valid),
    .in_addr(verified_addr),
    .in_count(verified_count),
    .in_positions(verified_positions),
    .in_take(verified_take),
    .flip_valid(flip_valid),
    .flip_addr(flip_addr),
    .flip_column(flip_column),
    .flip_taken(flip_taken),
    .zero_valid(zero_valid),
    .zero_addr(zero_addr),
    .xb_valid(xb_valid),
    .xb_index(xb_index),
    .local_valid(local_valid),
    .local_index(local_index),
    .empty(commit_empty)
  );

  assign xb_out_valid = xb_valid;
  assign xb_out_index = xb_index;

  // update merger
  logic cross_read;
  logic cross_write;
  logic [5:0] cross_addr;
  syndrome_t cross_wdata;
  syndrome_t cross_rdata;
  logic flag_engine_read;
  logic flag_engine_write;
  logic [5:0] flag_engine_addr;
  logic [FRAME_SIZE-1:0] flag_engine_wdata;
  logic [FRAME_SIZE-1:0] flag_engine_rdata;
  logic busy_next;
  logic queue_empty;
  logic merger_empty;

  ecc_lane_merger u_merger (
    .clk(clk),
    .reset_n(reset_n),
    .column(column),
    .xb_valid(xb_in_valid_q),
    .xb_index(xb_in_index_q),
    .local_valid(local_valid),
    .local_index(local_index),
    .flip_valid(flip_valid),
    .flip_addr(flip_addr),
    .flip_column(flip_column),
    .flip_taken(flip_taken),
    .syn_read(cross_read),
    .syn_write(cross_write),
    .syn_addr(cross_addr),
    .syn_wdata(cross_wdata),
    .syn_rdata(cross_rdata),
    .flag_read(flag_engine_read),
    .flag_write(flag_engine_write),
    .flag_addr(flag_engine_addr),
    .flag_wdata(flag_engine_wdata),
    .flag_rdata(flag_engine_rdata),
    .busy_next(busy_next),
    .queue_empty(queue_empty),
    .empty(merger_empty)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      xb_busy <= 1'b0;
    end else begin
      xb_busy <= busy_next;
    end
  end

  // syndrome SRAMs, index {column, slot}; loads have priority but never meet the pass slot
  logic [3:0] syn_enable;
  logic [3:0] syn_write_enable;
  logic [5:0] syn_sram_addr [4];
  syndrome_t syn_sram_wdata [4];
  syndrome_t syn_sram_rdata [4];

  logic [3:0] load_hit;
  logic [3:0] pass_hit;
  logic [3:0] cross_hit;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      load_hit[j] = syn_valid_q & ({syn_column_q, syn_slot_q} == 2'(j));
      pass_hit[j] = {column, slot} == 2'(j);
      cross_hit[j] = {!column, slot} == 2'(j);
      syn_enable[j] = load_hit[j] | (pass_hit[j] & (reader_read | zero_valid))
                    | (cross_hit[j] & (cross_read | cross_write));
      syn_write_enable[j] = load_hit[j] | (pass_hit[j] & zero_valid) | (cross_hit[j] & cross_write);
      if (load_hit[j]) begin
        syn_sram_addr[j] = syn_addr_q;
        syn_sram_wdata[j] = syn_data_q;
      end else if (pass_hit[j]) begin
        syn_sram_addr[j] = zero_valid ? zero_addr : reader_addr;
        syn_sram_wdata[j] = '0;
      end else begin
        syn_sram_addr[j] = cross_addr;
        syn_sram_wdata[j] = cross_wdata;
      end
    end
  end

  assign reader_data = syn_sram_rdata[{column, slot}];
  assign cross_rdata = syn_sram_rdata[{!column, slot}];

  ecc_sram_64x28 u_row_syn0 (
    .clk(clk),
    .enable(syn_enable[0]),
    .write(syn_write_enable[0]),
    .addr(syn_sram_addr[0]),
    .wdata(syn_sram_wdata[0]),
    .rdata(syn_sram_rdata[0])
  );

  ecc_sram_64x28 u_row_syn1 (
    .clk(clk),
    .enable(syn_enable[1]),
    .write(syn_write_enable[1]),
    .addr(syn_sram_addr[1]),
    .wdata(syn_sram_wdata[1]),
    .rdata(syn_sram_rdata[1])
  );

  ecc_sram_64x28 u_col_syn0 (
    .clk(clk),
    .enable(syn_enable[2]),
    .write(syn_write_enable[2]),
    .addr(syn_sram_addr[2]),
    .wdata(syn_sram_wdata[2]),
    .rdata(syn_sram_rdata[2])
  );

  ecc_sram_64x28 u_col_syn1 (
    .clk(clk),
    .enable(syn_enable[3]),
    .write(syn_write_enable[3]),
    .addr(syn_sram_addr[3]),
    .wdata(syn_sram_wdata[3]),
    .rdata(syn_sram_rdata[3])
  );

  // flag clear of the fill slot
  logic clear_active;
  logic clear_slot;
  logic [5:0] clear_addr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_active <= 1'b0;
    end else if (fill_start_q) begin
      clear_active <= 1'b1;
    end else if (clear_addr == 6'd63) begin
      clear_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start_q) begin
      clear_slot <= fill_slot_q;
      clear_addr <= '0;
    end else begin
      clear_addr <= clear_addr + 6'd1;
    end
  end

  // flag read port: the word is read twice, once for each half
  logic flag_second;
  logic flag_third;
  logic flag_hold_slot;
  logic [5:0] flag_hold_addr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag_second <= 1'b0;
      flag_third <= 1'b0;
    end else begin
      flag_second <= flag_req_q;
      flag_third <= flag_second;
    end
  end

  always_ff @(posedge clk) begin
    if (flag_req_q) begin
      flag_hold_slot <= flag_req_slot_q;
      flag_hold_addr <= flag_req_addr_q;
    end
  end

  // flag SRAMs, one per slot
  logic [1:0] flag_enable;
  logic [1:0] flag_write_enable;
  logic [5:0] flag_sram_addr [2];
  logic [FRAME_SIZE-1:0] flag_sram_wdata [2];
  logic [FRAME_SIZE-1:0] flag_sram_rdata [2];

  logic [1:0] clear_hit;
  logic [1:0] first_hit;
  logic [1:0] second_hit;
  logic [1:0] engine_hit;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      clear_hit[s] = clear_active & (clear_slot == 1'(s));
      first_hit[s] = flag_req_q & (flag_req_slot_q == 1'(s));
      second_hit[s] = flag_second & (flag_hold_slot == 1'(s));
      engine_hit[s] = slot == 1'(s);
      flag_enable[s] = clear_hit[s] | first_hit[s] | second_hit[s]
                     | (engine_hit[s] & (flag_engine_read | flag_engine_write));
      flag_write_enable[s] = clear_hit[s] | (!first_hit[s] & !second_hit[s] & engine_hit[s] & flag_engine_write);
      if (clear_hit[s]) begin
        flag_sram_addr[s] = clear_addr;
      end else if (first_hit[s]) begin
        flag_sram_addr[s] = flag_req_addr_q;
      end else if (second_hit[s]) begin
        flag_sram_addr[s] = flag_hold_addr;
      end else begin
        flag_sram_addr[s] = flag_engine_addr;
      end
      flag_sram_wdata[s] = clear_hit[s] ? '0 : flag_engine_wdata;
    end
  end

  assign flag_engine_rdata = flag_sram_rdata[slot];

  ecc_sram_64x256 u_flag0 (
    .clk(clk),
    .enable(flag_enable[0]),
    .write(flag_write_enable[0]),
    .addr(flag_sram_addr[0]),
    .wdata(flag_sram_wdata[0]),
    .rdata(flag_sram_rdata[0])
  );

  ecc_sram_64x256 u_flag1 (
    .clk(clk),
    .enable(flag_enable[1]),
    .write(flag_write_enable[1]),
    .addr(flag_sram_addr[1]),
    .wdata(flag_sram_wdata[1]),
    .rdata(flag_sram_rdata[1])
  );

  // flag output: columns 0 to 127, then 128 to 255
  logic [FRAME_SIZE-1:0] flag_word;

  assign flag_word = flag_sram_rdata[flag_hold_slot];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag_valid <= 1'b0;
      flag_data <= '0;
    end else begin
      flag_valid <= flag_second | flag_third;
      if (flag_second) begin
        flag_data <= flag_word[BEAT_BITS-1:0];
      end else if (flag_third) begin
        flag_data <= flag_word[FRAME_SIZE-1:BEAT_BITS];
      end else begin
        flag_data <= '0;
      end
    end
  end

  // pass results
  logic nonzero_seen;
  logic failed_seen;
  logic [7:0] corrections;
  logic done;

  always_ff @(posedge clk) begin
    if (!reset_n || pass_start_q) begin
      nonzero_seen <= 1'b0;
      failed_seen <= 1'b0;
      corrections <= '0;
    end else begin
      nonzero_seen <= nonzero_seen | word_nonzero;
      failed_seen <= failed_seen | verify_failed;
      corrections <= corrections + 8'(xb_valid | local_valid);
    end
  end

  assign done = !pass_start_q & reader_idle & locator_empty & chien_empty & verifier_empty
              & commit_empty & !zero_valid & !xb_valid & !local_valid & (xb_in_valid_q == '0)
              & merger_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_done <= 1'b0;
      pass_nonzero <= 1'b0;
      pass_failed <= 1'b0;
      pass_corrections <= '0;
    end else begin
      pass_done <= done;
      pass_nonzero <= nonzero_seen;
      pass_failed <= failed_seen;
      pass_corrections <= corrections;
    end
  end

  // assertions run only after a reset of eight cycles, because a random start
  // state before the first reset breaks them; the initial value is for simulation
  logic [3:0] assert_reset_cycles = 4'd0;
  logic assertions_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n !== 1'b0) begin
      assert_reset_cycles <= 4'd0;
    end else if (assert_reset_cycles != 4'd8) begin
      assert_reset_cycles <= assert_reset_cycles + 4'd1;
    end
    if (assert_reset_cycles == 4'd8) begin
      assertions_on <= 1'b1;
    end
  end

  // a pass starts with every update of the pass before retired
  property start_empty;
    @(posedge clk) disable iff (!assertions_on || reset_n !== 1'b1)
    pass_start_q |-> merger_empty && !local_valid && !xb_valid && xb_in_valid_q == '0;
  endproperty
  assert property (start_empty);

  // a lone update reaches its write three cycles after its input register
  logic [2:0] update_count;

  assign update_count = {2'b0, local_valid} + {2'b0, xb_in_valid_q[0]} + {2'b0, xb_in_valid_q[1]}
                      + {2'b0, xb_in_valid_q[2]};

  property update_latency;
    @(posedge clk) disable iff (!assertions_on || reset_n !== 1'b1)
    $past(update_count == 3'd1 && queue_empty && !xb_busy) && update_count == 3'd0 |=> cross_write;
  endproperty
  assert property (update_latency);

endmodule
