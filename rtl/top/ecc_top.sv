module ecc_top
  import ecc_pkg::*;
(
  // clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  // frame input
  input  logic in_valid,
  output logic in_ready,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic in_last,

  // corrected output
  output logic out_valid,
  input  logic out_ready,
  output logic [BEAT_BITS-1:0] out_data,
  output logic out_last,
  output logic out_error,

  // AHB-Lite slave
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,
  output logic irq,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic reset_synced;
  logic reset_source;
  logic reset_n;

  logic frame_in_valid;
  logic frame_in_ready;
  logic [BEAT_BITS-1:0] frame_in_data;
  logic frame_in_last;
  logic frame_out_valid;
  logic frame_out_ready;
  logic [BEAT_BITS-1:0] frame_out_data;
  logic frame_out_last;
  logic frame_out_error;
  logic out_uncorrectable;

  logic [LANES-1:0] syn_valid;
  logic [LANES-1:0] syn_slot;
  logic [LANES-1:0] syn_column;
  logic [5:0] syn_addr [LANES];
  logic [SYN_BITS-1:0] syn_data [LANES];
  logic [LANES-1:0] flag_req;
  logic [LANES-1:0] flag_req_slot;
  logic [5:0] flag_req_addr [LANES];
  logic [LANES-1:0] flag_valid;
  logic [BEAT_BITS-1:0] flag_data [LANES];

  logic fill_start;
  logic fill_slot;
  logic fill_done;
  logic fill_done_slot;
  logic fill_error;
  logic drain_start;
  logic drain_slot;
  logic drain_error;
  logic drain_done;

  logic pass_start;
  logic pass_slot;
  logic pass_column;
  logic [LANES-1:0] pass_done;
  logic [LANES-1:0] pass_nonzero;
  logic [LANES-1:0] pass_failed;
  logic [8*LANES-1:0] pass_corrections;

  logic [LANES-1:0] xb_out_valid;
  logic [16*LANES-1:0] xb_out_index;
  logic [3*LANES-1:0] xb_in_valid;
  logic [48*LANES-1:0] xb_in_index;
  logic [LANES-1:0] xb_busy;
  logic xb_hold;
  logic crossbar_empty;

  logic request;
  logic [PASS_LIMIT_BITS-1:0] request_limit;
  logic acknowledge;
  logic configured;
  logic [PASS_LIMIT_BITS-1:0] pass_limit;
  logic busy;
  logic frame_sent;
  logic corrections_valid;
  logic [9:0] corrections;
  logic copy_busy;
  logic [PASS_LIMIT_BITS-1:0] copy_limit;
  logic copy_configured;
  logic [31:0] copy_frames;
  logic [31:0] copy_uncorrectable;
  logic [31:0] copy_framing;
  logic [31:0] copy_corrected;
  logic copy_uncorrectable_event;
  logic copy_framing_event;

  // core reset: both edges synchronized, bypassed in test mode
  ecc_sync u_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(reset_synced)
  );

  // written as two terms so that synthesis adds no consensus term, which would
  // let rst_n reach the reset register outside test mode
  assign reset_source = (test_mode & rst_n) | (~test_mode & reset_synced);

  always_ff @(posedge clk) begin
    reset_n <= reset_source;
  end

  // the top's own scan chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:SCAN_CHAINS-TOP_SCAN_CHAINS] = '0;

  // stream slices
  ecc_top_slice #(
    .WIDTH(BEAT_BITS + 1)
  ) u_in_slice (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .accept_enable(configured),
    .up_valid(in_valid),
    .up_ready(in_ready),
    .up_data({in_last, in_data}),
    .down_valid(frame_in_valid),
    .down_ready(frame_in_ready),
    .down_data({frame_in_last, frame_in_data})
  );

  ecc_top_slice #(
    .WIDTH(BEAT_BITS + 3)
  ) u_out_slice (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .accept_enable(1'b1),
    .up_valid(frame_out_valid),
    .up_ready(frame_out_ready),
    .up_data({frame_out_last & drain_error, frame_out_error, frame_out_last, frame_out_data}),
    .down_valid(out_valid),
    .down_ready(out_ready),
    .down_data({out_uncorrectable, out_error, out_last, out_data})
  );

  assign frame_sent = out_valid & out_ready & out_last;

  // frame unit
  ecc_frame u_frame (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .in_valid(frame_in_valid),
    .in_ready(frame_in_ready),
    .in_data(frame_in_data),
    .in_last(frame_in_last),
    .out_valid(frame_out_valid),
    .out_ready(frame_out_ready),
    .out_data(frame_out_data),
    .out_last(frame_out_last),
    .out_error(frame_out_error),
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

  // lanes
  ecc_lane u_lane0 (
    .clk(clk),
    .rst_n(reset_n),
    .lane_id(2'd0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .syn_valid(syn_valid[0]),
    .syn_slot(syn_slot[0]),
    .syn_column(syn_column[0]),
    .syn_addr(syn_addr[0]),
    .syn_data(syn_data[0]),
    .flag_req(flag_req[0]),
    .flag_req_slot(flag_req_slot[0]),
    .flag_req_addr(flag_req_addr[0]),
    .flag_valid(flag_valid[0]),
    .flag_data(flag_data[0]),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .pass_column(pass_column),
    .pass_done(pass_done[0]),
    .pass_nonzero(pass_nonzero[0]),
    .pass_failed(pass_failed[0]),
    .pass_corrections(pass_corrections[7:0]),
    .xb_out_valid(xb_out_valid[0]),
    .xb_out_index(xb_out_index[15:0]),
    .xb_in_valid(xb_in_valid[2:0]),
    .xb_in_index(xb_in_index[47:0]),
    .xb_busy(xb_busy[0]),
    .xb_hold(xb_hold)
  );

  ecc_lane u_lane1 (
    .clk(clk),
    .rst_n(reset_n),
    .lane_id(2'd1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .syn_valid(syn_valid[1]),
    .syn_slot(syn_slot[1]),
    .syn_column(syn_column[1]),
    .syn_addr(syn_addr[1]),
    .syn_data(syn_data[1]),
    .flag_req(flag_req[1]),
    .flag_req_slot(flag_req_slot[1]),
    .flag_req_addr(flag_req_addr[1]),
    .flag_valid(flag_valid[1]),
    .flag_data(flag_data[1]),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .pass_column(pass_column),
    .pass_done(pass_done[1]),
    .pass_nonzero(pass_nonzero[1]),
    .pass_failed(pass_failed[1]),
    .pass_corrections(pass_corrections[15:8]),
    .xb_out_valid(xb_out_valid[1]),
    .xb_out_index(xb_out_index[31:16]),
    .xb_in_valid(xb_in_valid[5:3]),
    .xb_in_index(xb_in_index[95:48]),
    .xb_busy(xb_busy[1]),
    .xb_hold(xb_hold)
  );

  ecc_lane u_lane2 (
    .clk(clk),
    .rst_n(reset_n),
    .lane_id(2'd2),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .syn_valid(syn_valid[2]),
    .syn_slot(syn_slot[2]),
    .syn_column(syn_column[2]),
    .syn_addr(syn_addr[2]),
    .syn_data(syn_data[2]),
    .flag_req(flag_req[2]),
    .flag_req_slot(flag_req_slot[2]),
    .flag_req_addr(flag_req_addr[2]),
    .flag_valid(flag_valid[2]),
    .flag_data(flag_data[2]),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .pass_column(pass_column),
    .pass_done(pass_done[2]),
    .pass_nonzero(pass_nonzero[2]),
    .pass_failed(pass_failed[2]),
    .pass_corrections(pass_corrections[23:16]),
    .xb_out_valid(xb_out_valid[2]),
    .xb_out_index(xb_out_index[47:32]),
    .xb_in_valid(xb_in_valid[8:6]),
    .xb_in_index(xb_in_index[143:96]),
    .xb_busy(xb_busy[2]),
    .xb_hold(xb_hold)
  );

  ecc_lane u_lane3 (
    .clk(clk),
    .rst_n(reset_n),
    .lane_id(2'd3),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .syn_valid(syn_valid[3]),
    .syn_slot(syn_slot[3]),
    .syn_column(syn_column[3]),
    .syn_addr(syn_addr[3]),
    .syn_data(syn_data[3]),
    .flag_req(flag_req[3]),
    .flag_req_slot(flag_req_slot[3]),
    .flag_req_addr(flag_req_addr[3]),
    .flag_valid(flag_valid[3]),
    .flag_data(flag_data[3]),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .pass_column(pass_column),
    .pass_done(pass_done[3]),
    .pass_nonzero(pass_nonzero[3]),
    .pass_failed(pass_failed[3]),
    .pass_corrections(pass_corrections[31:24]),
    .xb_out_valid(xb_out_valid[3]),
    .xb_out_index(xb_out_index[63:48]),
    .xb_in_valid(xb_in_valid[11:9]),
    .xb_in_index(xb_in_index[191:144]),
    .xb_busy(xb_busy[3]),
    .xb_hold(xb_hold)
  );

  // crossbar
  ecc_top_crossbar u_crossbar (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .pass_column(pass_column),
    .out_valid(xb_out_valid),
    .out_index(xb_out_index),
    .busy(xb_busy),
    .in_valid(xb_in_valid),
    .in_index(xb_in_index),
    .hold(xb_hold),
    .empty(crossbar_empty)
  );

  // frame sequencer
  ecc_top_sequencer u_sequencer (
    .clk(clk),
    .rst_n(reset_n),
    .pass_limit(pass_limit),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .fill_done(fill_done),
    .fill_done_slot(fill_done_slot),
    .drain_start(drain_start),
    .drain_slot(drain_slot),
    .drain_error(drain_error),
    .drain_done(drain_done),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .pass_column(pass_column),
    .pass_done(pass_done),
    .pass_nonzero(pass_nonzero),
    .pass_failed(pass_failed),
    .pass_corrections(pass_corrections),
    .crossbar_empty(crossbar_empty),
    .busy(busy),
    .corrections_valid(corrections_valid),
    .corrections(corrections)
  );

  // Every lane done and the crossbar empty whenever a pass starts. The check
  // rests on the rst_n port, because registers behind the synchronizer hold
  // any value until the reset has passed through it.
  pass_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    pass_start |-> crossbar_empty && (&pass_done));

  // configuration and status, core side
  ecc_top_link u_link (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .request(request),
    .request_limit(request_limit),
    .acknowledge(acknowledge),
    .configured(configured),
    .pass_limit(pass_limit),
    .busy(busy),
    .frame_sent(frame_sent),
    .frame_uncorrectable(out_uncorrectable),
    .framing_error(fill_done & fill_error),
    .corrections_valid(corrections_valid),
    .corrections(corrections),
    .copy_busy(copy_busy),
    .copy_limit(copy_limit),
    .copy_configured(copy_configured),
    .copy_frames(copy_frames),
    .copy_uncorrectable(copy_uncorrectable),
    .copy_framing(copy_framing),
    .copy_corrected(copy_corrected),
    .copy_uncorrectable_event(copy_uncorrectable_event),
    .copy_framing_event(copy_framing_event)
  );

  // AHB-Lite slave and registers, fabric side
  ecc_top_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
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
    .request(request),
    .request_limit(request_limit),
    .acknowledge(acknowledge),
    .copy_busy(copy_busy),
    .copy_limit(copy_limit),
    .copy_configured(copy_configured),
    .copy_frames(copy_frames),
    .copy_uncorrectable(copy_uncorrectable),
    .copy_framing(copy_framing),
    .copy_corrected(copy_corrected),
    .copy_uncorrectable_event(copy_uncorrectable_event),
    .copy_framing_event(copy_framing_event)
  );

endmodule
