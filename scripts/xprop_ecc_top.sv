`timescale 1ns/1ps

module xprop_ecc_top;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;

  // clk edges after rst_n falls until the outputs are in reset: two
  // synchronizer stages, the registered reset and the output register
  localparam int CORE_ACT_EDGES = 4;

  // the partitions register the reset once more; out_last and out_error are
  // data of the output slice, loaded from the frame unit's outputs
  localparam int PARTITION_ACT_EDGES = 5;
  localparam int SLICE_DATA_ACT_EDGES = 6;

  // hresetn is used directly, so the outputs are reset at the first hclk edge
  localparam int FABRIC_ACT_EDGES = 1;

  localparam int IDLE_CYCLES = 400;
  localparam int FRAME_TIMEOUT_CYCLES = 20000;
  localparam real SKEW_NS = 0.1;

  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic in_valid;
  logic in_ready;
  logic [127:0] in_data;
  logic in_last;
  logic out_valid;
  logic out_ready;
  logic [127:0] out_data;
  logic out_last;
  logic out_error;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  ecc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_error(out_error),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, asynchronous to each other
  initial begin
    clk = 0;
    forever begin
      #0.5;
      clk = !clk;
    end
  end

  initial begin
    hclk = 0;
    #0.37;
    forever begin
      #1.0;
      hclk = !hclk;
    end
  end

  // control outputs, each group with its names in the same order
  logic [1:0] core_controls;
  logic [1:0] slice_controls;
  logic [2:0] fabric_controls;
  logic [39:0] partition_controls;

  assign core_controls = {in_ready, out_valid};
  assign slice_controls = {out_last, out_error};
  assign fabric_controls = {hreadyout, hresp, irq};
  assign partition_controls = {
    dut.u_frame.in_ready, dut.u_frame.out_valid, dut.u_frame.out_last, dut.u_frame.out_error,
    dut.u_frame.fill_start, dut.u_frame.fill_done, dut.u_frame.fill_error, dut.u_frame.drain_done,
    dut.u_frame.syn0_valid, dut.u_frame.syn1_valid, dut.u_frame.syn2_valid, dut.u_frame.syn3_valid,
    dut.u_frame.flag0_req, dut.u_frame.flag1_req, dut.u_frame.flag2_req, dut.u_frame.flag3_req,
    dut.u_lane0.pass_done, dut.u_lane0.pass_nonzero, dut.u_lane0.pass_failed,
    dut.u_lane0.xb_busy, dut.u_lane0.xb_out_valid, dut.u_lane0.flag_valid,
    dut.u_lane1.pass_done, dut.u_lane1.pass_nonzero, dut.u_lane1.pass_failed,
    dut.u_lane1.xb_busy, dut.u_lane1.xb_out_valid, dut.u_lane1.flag_valid,
    dut.u_lane2.pass_done, dut.u_lane2.pass_nonzero, dut.u_lane2.pass_failed,
    dut.u_lane2.xb_busy, dut.u_lane2.xb_out_valid, dut.u_lane2.flag_valid,
    dut.u_lane3.pass_done, dut.u_lane3.pass_nonzero, dut.u_lane3.pass_failed,
    dut.u_lane3.xb_busy, dut.u_lane3.xb_out_valid, dut.u_lane3.flag_valid
  };

  string core_names [$] = '{"in_ready", "out_valid"};
  string slice_names [$] = '{"out_last", "out_error"};
  string fabric_names [$] = '{"hreadyout", "hresp", "irq"};
  string partition_names [$] = '{
    "u_frame.in_ready", "u_frame.out_valid", "u_frame.out_last", "u_frame.out_error",
    "u_frame.fill_start", "u_frame.fill_done", "u_frame.fill_error", "u_frame.drain_done",
    "u_frame.syn0_valid", "u_frame.syn1_valid", "u_frame.syn2_valid", "u_frame.syn3_valid",
    "u_frame.flag0_req", "u_frame.flag1_req", "u_frame.flag2_req", "u_frame.flag3_req",
    "u_lane0.pass_done", "u_lane0.pass_nonzero", "u_lane0.pass_failed",
    "u_lane0.xb_busy", "u_lane0.xb_out_valid", "u_lane0.flag_valid",
    "u_lane1.pass_done", "u_lane1.pass_nonzero", "u_lane1.pass_failed",
    "u_lane1.xb_busy", "u_lane1.xb_out_valid", "u_lane1.flag_valid",
    "u_lane2.pass_done", "u_lane2.pass_nonzero", "u_lane2.pass_failed",
    "u_lane2.xb_busy", "u_lane2.xb_out_valid", "u_lane2.flag_valid",
    "u_lane3.pass_done", "u_lane3.pass_nonzero", "u_lane3.pass_failed",
    "u_lane3.xb_busy", "u_lane3.xb_out_valid", "u_lane3.flag_valid"
  };

  // checks, half a cycle after each edge
  int core_edges;
  int fabric_edges;
  int core_checks;
  int failures;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge hclk) begin
    fabric_edges <= fabric_edges + 1;
  end

  always @(negedge clk) begin
    if (core_edges >= CORE_ACT_EDGES) begin
      core_checks++;
      check(core_controls, core_names);
    end
    if (core_edges >= SLICE_DATA_ACT_EDGES) begin
      check(slice_controls, slice_names);
    end
    if (core_edges >= PARTITION_ACT_EDGES) begin
      check(partition_controls, partition_names);
    end
  end

  always @(negedge hclk) begin
    if (fabric_edges >= FABRIC_ACT_EDGES) begin
      check(fabric_controls, fabric_names);
    end
  end

  function automatic void check(logic [39:0] value, string names [$]);
    string unknown;
    unknown = "";
    foreach (names[i]) begin
      if ($isunknown(value[names.size() - 1 - i])) begin
        unknown = {unknown, " ", names[i]};
      end
    end
    if (unknown != "") begin
      failures++;
      if (failures <= 10) begin
        $display("unknown at %0.2f ns (clk edge %0d, hclk edge %0d):%s", $realtime, core_edges, fabric_edges, unknown);
      end
    end
  endfunction

  // a zero frame with one error in each of three rows, owned by three lanes
  function automatic logic [127:0] beat(int number);
    logic [127:0] data;
    int row;
    int first;
    data = '0;
    row = number / 2;
    first = 128 * (number % 2);
    if (row == 5 && first == 0) data[70] = 1'b1;
    if (row == 130 && first == 128) data[200 - 128] = 1'b1;
    if (row == 250 && first == 0) data[3] = 1'b1;
    return data;
  endfunction

  // in_ready is a register, so its value half a cycle before an edge is the one taken
  task automatic send();
    logic taken;
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      taken = in_ready === 1'b1;
      @(posedge clk);
      #(SKEW_NS);
      waited++;
    end while (!taken && waited < FRAME_TIMEOUT_CYCLES);
    if (!taken) begin
      $display("FAIL xprop ecc_top: input not ready for %0d cycles", FRAME_TIMEOUT_CYCLES);
      $fatal(1);
    end
  endtask

  // stimulus: every input unknown, then both resets at their minimum length
  int frames_out;
  int drain_cycles;

  initial begin
    core_edges = 0;
    fabric_edges = 0;
    core_checks = 0;
    failures = 0;
    frames_out = 0;
    {rst_n, hresetn, in_valid, in_data, in_last, out_ready} = 'x;
    {hsel, haddr, htrans, hwrite, hsize, hwdata, hready, scan_en, test_mode, scan_in} = 'x;
    #0.1;
    rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    in_valid = 0;
    in_last = 0;
    out_ready = 1;
    hsel = 0;
    htrans = 2'b00;
    hready = 1;

    fork
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #(SKEW_NS);
        hresetn = 1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(SKEW_NS);
        rst_n = 1;
      end
    join

    // idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // one frame in; data stays unknown while not valid
    #(SKEW_NS);
    for (int number = 0; number < 512; number++) begin
      in_valid = 1;
      in_data = beat(number);
      in_last = number == 511;
      send();
    end
    in_valid = 0;
    in_data = 'x;
    in_last = 0;

    // until the frame has left, then idle again
    drain_cycles = 0;
    while (frames_out == 0 && drain_cycles < FRAME_TIMEOUT_CYCLES) begin
      @(posedge clk);
      drain_cycles++;
    end
    if (frames_out == 0) begin
      $display("FAIL xprop ecc_top: no frame left within %0d cycles", FRAME_TIMEOUT_CYCLES);
      $fatal(1);
    end
    repeat (IDLE_CYCLES) @(posedge clk);

    if (failures > 0) begin
      $display("FAIL xprop ecc_top: %0d unknown control outputs in %0d checked cycles", failures, core_checks);
      $fatal(1);
    end
    $display("PASS xprop ecc_top: %0d control outputs known in every one of %0d cycles from clk edge %0d",
             core_names.size() + slice_names.size() + fabric_names.size() + partition_names.size(), core_checks, CORE_ACT_EDGES);
    $finish;
  end

  always @(negedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1 && out_last === 1'b1) begin
      frames_out++;
    end
  end

endmodule
