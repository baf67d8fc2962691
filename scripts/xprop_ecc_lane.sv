`timescale 1ns/1ps

module xprop_ecc_lane;
  import ecc_pkg::*;

  localparam int RESET_CYCLES = 16;

  // the lane registers rst_n once, and its outputs once after that
  localparam int ACT_EDGES = 2;

  localparam int IDLE_CYCLES = 400;
  localparam int PASS_TIMEOUT_CYCLES = 2000;
  localparam real SKEW_NS = 0.1;

  logic clk;
  logic rst_n;
  logic [1:0] lane_id;
  logic scan_en;
  logic test_mode;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic syn_valid;
  logic syn_slot;
  logic syn_column;
  logic [5:0] syn_addr;
  logic [27:0] syn_data;
  logic flag_req;
  logic flag_req_slot;
  logic [5:0] flag_req_addr;
  logic flag_valid;
  logic [127:0] flag_data;
  logic fill_start;
  logic fill_slot;
  logic pass_start;
  logic pass_slot;
  logic pass_column;
  logic pass_done;
  logic pass_nonzero;
  logic pass_failed;
  logic [7:0] pass_corrections;
  logic xb_out_valid;
  logic [15:0] xb_out_index;
  logic [2:0] xb_in_valid;
  logic [47:0] xb_in_index;
  logic xb_busy;
  logic xb_hold;

  ecc_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_id(lane_id),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .syn_valid(syn_valid),
    .syn_slot(syn_slot),
    .syn_column(syn_column),
    .syn_addr(syn_addr),
    .syn_data(syn_data),
    .flag_req(flag_req),
    .flag_req_slot(flag_req_slot),
    .flag_req_addr(flag_req_addr),
    .flag_valid(flag_valid),
    .flag_data(flag_data),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .pass_column(pass_column),
    .pass_done(pass_done),
    .pass_nonzero(pass_nonzero),
    .pass_failed(pass_failed),
    .pass_corrections(pass_corrections),
    .xb_out_valid(xb_out_valid),
    .xb_out_index(xb_out_index),
    .xb_in_valid(xb_in_valid),
    .xb_in_index(xb_in_index),
    .xb_busy(xb_busy),
    .xb_hold(xb_hold)
  );

  initial begin
    clk = 0;
    forever begin
      #0.5;
      clk = !clk;
    end
  end

  // control outputs and their names in the same order
  logic [13:0] controls;

  assign controls = {pass_done, pass_nonzero, pass_failed, pass_corrections, xb_out_valid, xb_busy, flag_valid};

  string names [$] = '{"pass_done", "pass_nonzero", "pass_failed",
    "pass_corrections[7]", "pass_corrections[6]", "pass_corrections[5]", "pass_corrections[4]",
    "pass_corrections[3]", "pass_corrections[2]", "pass_corrections[1]", "pass_corrections[0]",
    "xb_out_valid", "xb_busy", "flag_valid"};

  // checks, half a cycle after each edge
  int edges;
  int checks;
  int failures;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  always @(negedge clk) begin
    string unknown;
    if (edges >= ACT_EDGES) begin
      checks++;
      unknown = "";
      foreach (names[i]) begin
        if ($isunknown(controls[names.size() - 1 - i])) begin
          unknown = {unknown, " ", names[i]};
        end
      end
      if (unknown != "") begin
        failures++;
        if (failures <= 10) begin
          $display("unknown at %0.2f ns (clk edge %0d):%s", $realtime, edges, unknown);
        end
      end
    end
  end

  task automatic cycle();
    @(posedge clk);
    #(SKEW_NS);
  endtask

  task automatic pass(logic column);
    int waited;
    pass_start = 1;
    pass_slot = 0;
    pass_column = column;
    cycle();
    pass_start = 0;
    pass_slot = 'x;
    pass_column = 'x;
    cycle();
    cycle();

    // one update from another lane while the row pass runs
    if (!column) begin
      xb_in_valid = 3'b001;
      xb_in_index = {32'hx, 8'd100, 8'd30};
      cycle();
      xb_in_valid = '0;
      xb_in_index = 'x;
    end

    waited = 0;
    while (pass_done !== 1'b1 && waited < PASS_TIMEOUT_CYCLES) begin
      cycle();
      waited++;
    end
    if (waited >= PASS_TIMEOUT_CYCLES) begin
      $display("FAIL xprop ecc_lane: pass not done within %0d cycles", PASS_TIMEOUT_CYCLES);
      $fatal(1);
    end
  endtask

  // stimulus: every input unknown, then the reset at its minimum length
  initial begin
    edges = 0;
    checks = 0;
    failures = 0;
    {rst_n, lane_id, scan_en, test_mode, scan_in, syn_valid, syn_slot, syn_column, syn_addr, syn_data} = 'x;
    {flag_req, flag_req_slot, flag_req_addr, fill_start, fill_slot, pass_start, pass_slot, pass_column} = 'x;
    {xb_in_valid, xb_in_index, xb_hold} = 'x;
    #(SKEW_NS);
    rst_n = 0;
    lane_id = 2'd0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    syn_valid = 0;
    flag_req = 0;
    fill_start = 0;
    pass_start = 0;
    xb_in_valid = '0;
    xb_hold = 0;
    repeat (RESET_CYCLES) cycle();
    rst_n = 1;
    repeat (IDLE_CYCLES) cycle();

    // fill: flag clear of slot 0, then rows and columns, errors at (5, 70) and (10, 20)
    fill_start = 1;
    fill_slot = 0;
    cycle();
    fill_start = 0;
    fill_slot = 'x;
    for (int word = 0; word < 128; word++) begin
      syn_valid = 1;
      syn_slot = 0;
      syn_column = word >= 64;
      syn_addr = 6'(word);
      case (word)
        5: syn_data = position_syndrome(8'd70);
        10: syn_data = position_syndrome(8'd20);
        64 + 20: syn_data = position_syndrome(8'd10);
        default: syn_data = '0;
      endcase
      cycle();
    end
    {syn_valid, syn_slot, syn_column, syn_addr, syn_data} = {1'b0, 35'hx};

    // a row pass and a column pass
    pass(1'b0);
    pass(1'b1);

    // drain: both halves of every flag word, one request every two cycles
    for (int word = 0; word < 64; word++) begin
      flag_req = 1;
      flag_req_slot = 0;
      flag_req_addr = 6'(word);
      cycle();
      {flag_req, flag_req_slot, flag_req_addr} = {1'b0, 7'hx};
      cycle();
    end
    repeat (IDLE_CYCLES) cycle();

    if (failures > 0) begin
      $display("FAIL xprop ecc_lane: %0d unknown control outputs in %0d checked cycles", failures, checks);
      $fatal(1);
    end
    $display("PASS xprop ecc_lane: %0d control outputs known in every one of %0d cycles from clk edge %0d",
             names.size(), checks, ACT_EDGES);
    $finish;
  end

endmodule
