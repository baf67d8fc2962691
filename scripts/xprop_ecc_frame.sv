`timescale 1ns/1ps

module xprop_ecc_frame;

  localparam int RESET_CYCLES = 16;

  // the frame unit registers rst_n once, and its outputs once after that
  localparam int ACT_EDGES = 2;

  localparam int IDLE_CYCLES = 400;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam real SKEW_NS = 0.1;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic in_valid;
  logic in_ready;
  logic [127:0] in_data;
  logic in_last;
  logic out_valid;
  logic out_ready;
  logic [127:0] out_data;
  logic out_last;
  logic out_error;
  logic [3:0] syn_valid;
  logic [3:0] syn_slot;
  logic [3:0] syn_column;
  logic [3:0][5:0] syn_addr;
  logic [3:0][27:0] syn_data;
  logic [3:0] flag_req;
  logic [3:0] flag_req_slot;
  logic [3:0][5:0] flag_req_addr;
  logic [3:0] flag_valid;
  logic [3:0][127:0] flag_data;
  logic fill_start;
  logic fill_slot;
  logic fill_done;
  logic fill_done_slot;
  logic fill_error;
  logic drain_start;
  logic drain_slot;
  logic drain_error;
  logic drain_done;

  ecc_frame dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_error(out_error),
    .syn0_valid(syn_valid[0]),
    .syn0_slot(syn_slot[0]),
    .syn0_column(syn_column[0]),
    .syn0_addr(syn_addr[0]),
    .syn0_data(syn_data[0]),
    .flag0_req(flag_req[0]),
    .flag0_req_slot(flag_req_slot[0]),
    .flag0_req_addr(flag_req_addr[0]),
    .flag0_valid(flag_valid[0]),
    .flag0_data(flag_data[0]),
    .syn1_valid(syn_valid[1]),
    .syn1_slot(syn_slot[1]),
    .syn1_column(syn_column[1]),
    .syn1_addr(syn_addr[1]),
    .syn1_data(syn_data[1]),
    .flag1_req(flag_req[1]),
    .flag1_req_slot(flag_req_slot[1]),
    .flag1_req_addr(flag_req_addr[1]),
    .flag1_valid(flag_valid[1]),
    .flag1_data(flag_data[1]),
    .syn2_valid(syn_valid[2]),
    .syn2_slot(syn_slot[2]),
    .syn2_column(syn_column[2]),
    .syn2_addr(syn_addr[2]),
    .syn2_data(syn_data[2]),
    .flag2_req(flag_req[2]),
    .flag2_req_slot(flag_req_slot[2]),
    .flag2_req_addr(flag_req_addr[2]),
    .flag2_valid(flag_valid[2]),
    .flag2_data(flag_data[2]),
    .syn3_valid(syn_valid[3]),
    .syn3_slot(syn_slot[3]),
    .syn3_column(syn_column[3]),
    .syn3_addr(syn_addr[3]),
    .syn3_data(syn_data[3]),
    .flag3_req(flag_req[3]),
    .flag3_req_slot(flag_req_slot[3]),
    .flag3_req_addr(flag_req_addr[3]),
    .flag3_valid(flag_valid[3]),
    .flag3_data(flag_data[3]),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .fill_done(fill_done),
    .fill_done_slot(fill_done_slot),
    .fill_error(fill_error),
    .drain_start(drain_start),
    .drain_slot(drain_slot),
    .drain_error(drain_error),
    .drain_done(drain_done)
  );

  initial begin
    clk = 0;
    forever begin
      #0.5;
      clk = !clk;
    end
  end

  // lanes: each flag request answered 3 and 4 cycles later, zero flags
  logic [3:0] request_delay [1:4];

  always @(posedge clk) begin
    request_delay[1] <= flag_req;
    for (int i = 2; i <= 4; i++) begin
      request_delay[i] <= request_delay[i - 1];
    end
  end

  always @(posedge clk) begin
    #(SKEW_NS);
    for (int lane = 0; lane < 4; lane++) begin
      flag_valid[lane] = request_delay[3][lane] | request_delay[4][lane];
      flag_data[lane] = flag_valid[lane] ? '0 : 'x;
    end
  end

  // control outputs and their names in the same order
  logic [15:0] controls;

  assign controls = {in_ready, out_valid, out_last, out_error, syn_valid, flag_req,
                     fill_start, fill_done, fill_error, drain_done};

  string names [$] = '{"in_ready", "out_valid", "out_last", "out_error",
    "syn3_valid", "syn2_valid", "syn1_valid", "syn0_valid", "flag3_req", "flag2_req", "flag1_req", "flag0_req",
    "fill_start", "fill_done", "fill_error", "drain_done"};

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

  task automatic wait_for(ref logic flag, input string what);
    int waited;
    waited = 0;
    while (flag !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      cycle();
      waited++;
    end
    if (waited >= TIMEOUT_CYCLES) begin
      $display("FAIL xprop ecc_frame: no %s within %0d cycles", what, TIMEOUT_CYCLES);
      $fatal(1);
    end
  endtask

  // in_ready is a register, so its value half a cycle before an edge is the one taken
  task automatic send();
    logic taken;
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      taken = in_ready === 1'b1;
      cycle();
      waited++;
    end while (!taken && waited < TIMEOUT_CYCLES);
    if (!taken) begin
      $display("FAIL xprop ecc_frame: input not ready for %0d cycles", TIMEOUT_CYCLES);
      $fatal(1);
    end
  endtask

  // stimulus: every input unknown, then the reset at its minimum length
  logic slot;

  initial begin
    edges = 0;
    checks = 0;
    failures = 0;
    request_delay[1] = '0;
    request_delay[2] = '0;
    request_delay[3] = '0;
    request_delay[4] = '0;
    {rst_n, scan_en, test_mode, scan_in, in_valid, in_data, in_last, out_ready} = 'x;
    {drain_start, drain_slot, drain_error, flag_valid, flag_data} = 'x;
    #(SKEW_NS);
    rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    in_valid = 0;
    in_last = 0;
    out_ready = 1;
    drain_start = 0;
    repeat (RESET_CYCLES) cycle();
    rst_n = 1;
    repeat (IDLE_CYCLES) cycle();

    // one frame in; data stays unknown while not valid
    for (int number = 0; number < 512; number++) begin
      in_valid = 1;
      in_data = {number[7:0], 112'h0, number[7:0]};
      in_last = number == 511;
      send();
    end
    {in_valid, in_data, in_last} = {1'b0, 128'hx, 1'b0};

    // the sequencer's part: drain the slot once its fill is done
    wait_for(fill_done, "fill_done");
    slot = fill_done_slot;
    cycle();
    drain_start = 1;
    drain_slot = slot;
    drain_error = 0;
    cycle();
    {drain_start, drain_slot, drain_error} = {1'b0, 2'bx};
    wait_for(drain_done, "drain_done");
    repeat (IDLE_CYCLES) cycle();

    if (failures > 0) begin
      $display("FAIL xprop ecc_frame: %0d unknown control outputs in %0d checked cycles", failures, checks);
      $fatal(1);
    end
    $display("PASS xprop ecc_frame: %0d control outputs known in every one of %0d cycles from clk edge %0d",
             names.size(), checks, ACT_EDGES);
    $finish;
  end

endmodule
