`timescale 1ns/1ps

module ecc_tb;
  import ecc_model_pkg::*;

  // register map
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CTRL = 12'h004;
  localparam bit [11:0] STATUS = 12'h008;
  localparam bit [11:0] FRAMES = 12'h00C;
  localparam bit [11:0] UNCORRECTABLE = 12'h010;
  localparam bit [11:0] FRAMING = 12'h014;
  localparam bit [11:0] CORRECTED = 12'h018;
  localparam bit [11:0] IRQ_STATUS = 12'h01C;
  localparam bit [11:0] IRQ_ENABLE = 12'h020;
  localparam bit [31:0] ID_VALUE = 32'hECC0_0100;

  localparam bit [1:0] IDLE = 2'd0;
  localparam bit [1:0] BUSY = 2'd1;
  localparam bit [1:0] NONSEQ = 2'd2;
  localparam bit [1:0] SEQ = 2'd3;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;

  // clk edges after rst_n falls before in_ready and out_valid must be low: two synchronizer
  // stages and the registered reset put the top's core logic into reset at the fourth edge
  localparam int ENTRY_EDGES = 4;

  // in test_mode rst_n bypasses the synchronizer
  localparam int TEST_MODE_ENTRY_EDGES = 2;

  // out_last and out_error come from the frame unit through the output slice
  localparam int OUTPUT_ENTRY_EDGES = 6;

  // clk edges after rst_n rises in which in_ready and out_valid stay low at least
  localparam int EXIT_EDGES = 5;

  // after a reset the core holds its configuration within these times, and in_ready rises a cycle later
  localparam real CORE_CONFIGURED_NS = 25.0;
  localparam real FABRIC_CONFIGURED_NS = 22.0;

  // a new pass limit shows in STATUS after two loops for the configuration, one for the snapshot and a read
  localparam real STATUS_BOUND_NS = 70.0;

  // a full frame holds the input for 512 beats and the 64-cycle column transfer, during which
  // only the input slice and the frame unit's input buffer still take beats
  localparam int FRAME_INPUT_CYCLES = 576;
  localparam int TRANSFER_CYCLES = 64;
  localparam int TRANSFER_BEATS = 4;

  // A frame that finds the decoder and the output idle starts to leave within this bound of its
  // last input beat, which allows for crossbar stalls but not for passes beyond the model's. It
  // covers the column transfer and the hand-over to the output, and for each pass the reads, the
  // pipeline and pass end, 4 cycles a nonzero word of the busiest lane and 2 a correction.
  localparam int ALONE_FIXED_CYCLES = 128;
  localparam int ALONE_PASS_CYCLES = 128;

  // inputs change this long after the clock edge that launches them
  localparam real SKEW_NS = 0.1;

  localparam real HCLK_HALF_NS = 1.0;
  localparam real HCLK_PHASE_NS = 0.37;

  // three times the two loops by which a snapshot may lag
  localparam int SETTLE_HCLK = 30;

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

  // another slave on the bus can stretch hready
  logic other_ready;
  assign hready = hreadyout && other_ready;

  // clocks
  real period_ns;

  initial begin
    clk = 0;
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin
    hclk = 0;
    #(HCLK_PHASE_NS);
    forever begin
      #(HCLK_HALF_NS);
      hclk = !hclk;
    end
  end

  // bench state
  string test_name;
  int seed;
  int errors;
  random_source source;
  random_source pacing;

  class expectation;
    frame_model candidates [$];
    int number;
    bit alone;
    realtime input_end;
    bit offered;
  endclass

  // source
  beat_t send_data [$];
  bit send_last [$];
  int gap_percent;
  int gap_longest;
  int gap_left;

  // input monitor
  frame_model assembling;
  int in_beat;
  bit dropping;
  int frames_in;
  longint beats_taken;

  // output monitor
  expectation expected [$];
  int out_beat;
  int frames_out;
  int mismatch_reports;
  int ready_percent;
  int ready_hold_longest;
  int ready_hold_left;
  realtime last_beat_times [$];
  real first_beat_latencies [$];
  bit offer_pending;
  beat_t offered_data;
  bit offered_last;
  bit offered_error;
  bit hold_last;
  bit release_last;
  logic [129:0] idle_beat;

  // frames ended by in_last, and beats taken in the column transfer after each
  realtime input_last_times [$];
  int beats_after_last [$];

  // counters since the last core reset
  bit [31:0] count_frames;
  bit [31:0] count_uncorrectable;
  bit [31:0] count_framing;
  bit [31:0] count_corrected;
  bit corrected_known;

  // configuration as the core is known to hold it
  int limit_now;
  int limit_other;
  int ctrl_shadow;
  bit [1:0] irq_events;

  // reset tracking
  bit ready_awaited;
  realtime ready_deadline;
  bit settle_pending;
  realtime settle_time;
  realtime core_released_at;
  realtime fabric_released_at;
  bit core_resetting;
  int entry_edges;
  int core_low_edges;
  int core_high_edges;
  int fabric_low_edges;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // frame generation

  function automatic frame_model clean_frame();
    frame_model frame;
    frame = new();
    frame.encode_random(source);
    return frame;
  endfunction

  function automatic frame_model random_frame(int count);
    frame_model frame;
    frame = clean_frame();
    frame.inject(source, count);
    return frame;
  endfunction

  // one error in every row and every column, so that each lane's rows hold an error at every
  // column modulo 64 and every lane position is tested; corrected in the row pass, clean at pass 2
  function automatic frame_model spread_frame();
    frame_model frame;
    int step;
    int offset;
    frame = clean_frame();
    step = 2 * source.below(128) + 1;
    offset = source.below(256);
    for (int r = 0; r < 256; r++) begin
      frame.flip(r, (r * step + offset) % 256);
    end
    return frame;
  endfunction

  // three errors in every row and every column, so that every lane position is found as a root
  // of a three-error word, whose locator uses sigma2; corrected in the row pass, clean at pass 2
  function automatic frame_model triple_frame();
    frame_model frame;
    int step;
    int offset;
    int gap;
    frame = clean_frame();
    step = 2 * source.below(128) + 1;
    offset = source.below(256);
    gap = 1 + source.below(85);
    for (int r = 0; r < 256; r++) begin
      for (int j = 0; j < 3; j++) begin
        frame.flip(r, (r * step + offset + j * gap) % 256);
      end
    end
    return frame;
  endfunction

  // four errors in each word of a 4 x 4 block: uncorrectable, stopped at pass 2
  function automatic frame_model blocked_frame();
    frame_model frame;
    int row;
    int column;
    frame = clean_frame();
    row = source.below(64);
    column = source.below(64);
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        frame.flip(row + 64 * i, column + 64 * j);
      end
    end
    return frame;
  endfunction

  // a frame whose result no pass limit can change: decided by the end of pass 2
  function automatic frame_model settled_frame(int count);
    frame_model frame;
    frame_model trial;
    trial = new();
    forever begin
      frame = random_frame(count);
      trial.copy_from(frame);
      trial.decode(15);
      if (trial.passes <= 2) begin
        return frame;
      end
    end
  endfunction

  // errors crowded into a square, corrected in first..last passes
  function automatic frame_model many_pass_frame(int first, int last);
    frame_model frame;
    frame_model trial;
    trial = new();
    forever begin
      int row;
      int column;
      row = source.below(244);
      column = source.below(244);
      frame = clean_frame();
      frame.inject(source, 52 + source.below(4), row, row + 11, column, column + 11);
      trial.copy_from(frame);
      trial.decode(15);
      if (!trial.uncorrectable && trial.passes >= first && trial.passes <= last) begin
        return frame;
      end
    end
  endfunction

  // errors crowded into a square, stopped without progress in first..last passes
  function automatic frame_model stuck_frame(int first, int last);
    frame_model frame;
    frame_model trial;
    trial = new();
    forever begin
      int row;
      int column;
      row = source.below(244);
      column = source.below(244);
      frame = clean_frame();
      frame.inject(source, 58 + source.below(4), row, row + 11, column, column + 11);
      trial.copy_from(frame);
      trial.decode(15);
      if (trial.uncorrectable && trial.passes >= first && trial.passes <= last) begin
        return frame;
      end
    end
  endfunction

  // source side

  task automatic send_beats(frame_model frame, int count, int last_beat);
    for (int b = 0; b < count; b++) begin
      if (b < 512) begin
        send_data.push_back(frame.input_beat(b));
      end else begin
        word_t filler;
        filler = source.word();
        send_data.push_back(filler[127:0]);
      end
      send_last.push_back(b == last_beat);
    end
  endtask

  task automatic send(frame_model frame);
    send_beats(frame, 512, 511);
  endtask

  function automatic void finish_frame(bit last);
    expectation entry;
    if (settle_pending && $realtime >= settle_time) begin
      limit_settled(ctrl_shadow);
      settle_pending = 0;
    end
    assembling.framing_error = (in_beat != 512) || !last;
    assembling.number = frames_in;
    frames_in++;
    if (assembling.framing_error) begin
      count_framing++;
      irq_events[1] = 1;
    end
    assembling.decode(limit_now);
    entry = new();
    entry.number = assembling.number;
    entry.alone = expected.size() == 0 && !assembling.framing_error;
    entry.input_end = $realtime;
    entry.offered = 0;
    entry.candidates.push_back(assembling);
    if (limit_other != limit_now) begin
      add_candidate(entry, limit_other);
    end
    expected.push_back(entry);
    assembling = new();
    in_beat = 0;
  endfunction

  function automatic void add_candidate(expectation entry, int limit);
    frame_model other;
    other = new();
    other.copy_from(entry.candidates[0]);
    other.decode(limit);
    foreach (entry.candidates[i]) begin
      if (entry.candidates[i].same_result(other)) begin
        return;
      end
    end
    entry.candidates.push_back(other);
  endfunction

  function automatic void take_beat(beat_t data, bit last);
    beats_taken++;
    if (core_resetting) begin
      return;
    end
    if (input_last_times.size() > 0 && $realtime - input_last_times[$] <= TRANSFER_CYCLES * period_ns) begin
      beats_after_last[$]++;
      if (beats_after_last[$] > TRANSFER_BEATS) begin
        fail($sformatf("%0d beats taken in the column transfer after the last beat at %0.1f ns", beats_after_last[$],
                       input_last_times[$]));
      end
    end
    if (dropping) begin
      dropping = !last;
      return;
    end
    assembling.set_beat(in_beat, data);
    in_beat++;
    if (last || in_beat == 512) begin
      dropping = !last;
      if (last) begin
        input_last_times.push_back($realtime);
        beats_after_last.push_back(0);
      end
      finish_frame(last);
    end
  endfunction

  always @(posedge clk) begin : source_side
    bit taken;
    bit next_valid;
    beat_t next_data;
    bit next_last;
    taken = in_valid && (in_ready === 1'b1);
    next_valid = in_valid;
    next_data = in_data;
    next_last = in_last;
    if (taken) begin
      take_beat(in_data, in_last);
      void'(send_data.pop_front());
      void'(send_last.pop_front());
      if (gap_percent > 0 && pacing.below(100) < gap_percent) begin
        gap_left = 1 + pacing.below(gap_longest);
      end
    end
    if (!in_valid || taken) begin
      next_valid = 1'b0;
      if (gap_left > 0) begin
        gap_left--;
      end else if (send_data.size() > 0) begin
        next_valid = 1'b1;
        next_data = send_data[0];
        next_last = send_last[0];
      end
    end
    #(SKEW_NS);
    in_valid = next_valid;
    in_data = next_data;
    in_last = next_last;
  end

  // sink side

  function automatic void check_beat();
    expectation entry;
    frame_model kept [$];
    if (expected.size() == 0) begin
      fail($sformatf("output beat %0d taken with no frame pending", out_beat));
      return;
    end
    entry = expected[0];
    foreach (entry.candidates[i]) begin
      frame_model candidate;
      bit error_bit;
      candidate = entry.candidates[i];
      error_bit = (out_beat == 511) ? candidate.output_error() : 1'b0;
      if (out_data === candidate.output_beat(out_beat) && out_last === (out_beat == 511) && out_error === error_bit) begin
        kept.push_back(candidate);
      end
    end
    if (kept.size() == 0) begin
      frame_model first;
      first = entry.candidates[0];
      if (mismatch_reports < 6) begin
        mismatch_reports++;
        fail($sformatf("frame %0d beat %0d: data %h last %b error %b, expected %h last %b error %b; differs in %h (%s)",
                       entry.number, out_beat, out_data, out_last, out_error, first.output_beat(out_beat), out_beat == 511,
                       (out_beat == 511) ? first.output_error() : 1'b0, out_data ^ first.output_beat(out_beat), first.summary()));
      end else begin
        errors++;
      end
    end else begin
      entry.candidates = kept;
    end
    out_beat++;
    if (out_beat == 512) begin
      frame_model chosen;
      chosen = entry.candidates[0];
      foreach (entry.candidates[i]) begin
        if (entry.candidates[i].corrections != chosen.corrections) begin
          corrected_known = 0;
        end
      end
      void'(expected.pop_front());
      frames_out++;
      count_frames++;
      count_uncorrectable += chosen.uncorrectable;
      if (chosen.uncorrectable) begin
        irq_events[0] = 1;
      end
      count_corrected += chosen.corrections;
      last_beat_times.push_back($realtime);
      out_beat = 0;
    end
  endfunction

  function automatic int alone_bound(frame_model frame);
    int bound;
    bound = ALONE_FIXED_CYCLES;
    foreach (frame.pass_words[p]) begin
      bound += ALONE_PASS_CYCLES + 4 * frame.pass_words[p] + 2 * frame.pass_corrections[p];
    end
    return bound;
  endfunction

  always @(posedge clk) begin : sink_side
    bit next_ready;
    begin
      if (offer_pending && !core_resetting && (out_valid !== 1'b1 || out_data !== offered_data || out_last !== offered_last
                                               || out_error !== offered_error)) begin
        fail("out_valid fell or its beat changed before the beat was taken");
      end
      offer_pending = 0;
      // a frame that a core reset meets is dropped, so beats in the reset's first edges are not compared
      if (out_valid === 1'b1 && !core_resetting) begin
        if (expected.size() > 0 && out_beat == 0 && !expected[0].offered) begin
          frame_model first;
          int bound;
          first = expected[0].candidates[0];
          expected[0].offered = 1;
          first_beat_latencies.push_back(($realtime - expected[0].input_end) / period_ns);
          bound = 0;
          foreach (expected[0].candidates[i]) begin
            bound = (alone_bound(expected[0].candidates[i]) > bound) ? alone_bound(expected[0].candidates[i]) : bound;
          end
          if (expected[0].alone && $realtime - expected[0].input_end > bound * period_ns) begin
            fail($sformatf("frame %0d started to leave %0.1f cycles after its last input beat, bound %0d (%s)",
                           expected[0].number, ($realtime - expected[0].input_end) / period_ns, bound, first.summary()));
          end
        end
        if ($isunknown({out_data, out_last, out_error})) begin
          fail("unknown output beat");
        end
        if (expected.size() == 0) begin
          fail("out_valid with no frame pending");
        end
        if (out_ready) begin
          check_beat();
        end else begin
          offer_pending = 1;
          offered_data = out_data;
          offered_last = out_last;
          offered_error = out_error;
        end
      end
    end
    if (hold_last && out_beat == 511 && !release_last) begin
      next_ready = 1'b0;
    end else if (ready_hold_left > 0) begin
      ready_hold_left--;
      next_ready = 1'b0;
    end else if (ready_percent < 100 && pacing.below(100) >= ready_percent) begin
      ready_hold_left = pacing.below(ready_hold_longest + 1);
      next_ready = 1'b0;
    end else begin
      next_ready = 1'b1;
    end
    #(SKEW_NS);
    out_ready = next_ready;
  end

  // reset behaviour at the ports

  always @(posedge clk) begin : core_reset_check
    if (rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    begin
      if (rst_n === 1'b0 && core_low_edges > entry_edges && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        fail($sformatf("in_ready %b out_valid %b at clk edge %0d of a core reset", in_ready, out_valid, core_low_edges));
      end
      if (rst_n === 1'b1 && core_high_edges <= EXIT_EDGES && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        fail($sformatf("in_ready %b out_valid %b at clk edge %0d after a core reset", in_ready, out_valid, core_high_edges));
      end
      if (!(rst_n === 1'b0 && core_low_edges <= entry_edges) && $isunknown({in_ready, out_valid})) begin
        fail($sformatf("in_ready %b out_valid %b unknown", in_ready, out_valid));
      end
      if (!(rst_n === 1'b0 && core_low_edges <= entry_edges + OUTPUT_ENTRY_EDGES - ENTRY_EDGES)
          && $isunknown({out_last, out_error})) begin
        fail($sformatf("out_last %b out_error %b unknown", out_last, out_error));
      end

      // idle outputs: the beat last taken, or zero once the output slice has loaded the reset values
      if (rst_n === 1'b0 && core_low_edges > entry_edges + OUTPUT_ENTRY_EDGES - ENTRY_EDGES) begin
        idle_beat = '0;
      end
      if (out_valid === 1'b0 && !(rst_n === 1'b0 && core_low_edges <= entry_edges + OUTPUT_ENTRY_EDGES - ENTRY_EDGES)
          && {out_error, out_last, out_data} !== idle_beat) begin
        fail($sformatf("out_valid low with data %h last %b error %b, expected %h last %b error %b", out_data, out_last,
                       out_error, idle_beat[127:0], idle_beat[128], idle_beat[129]));
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        idle_beat = {out_error, out_last, out_data};
      end
      if (ready_awaited && rst_n === 1'b1) begin
        if (in_ready === 1'b1) begin
          ready_awaited = 0;
        end else if ($realtime > ready_deadline) begin
          fail($sformatf("in_ready still low %0.1f ns after the reset ended", $realtime - ready_deadline + CORE_CONFIGURED_NS
                         + period_ns));
          ready_awaited = 0;
        end
      end
    end
  end

  always @(posedge hclk) begin : fabric_reset_check
    if (hresetn === 1'b0) begin
      fabric_low_edges++;
    end else begin
      fabric_low_edges = 0;
    end
    begin
      if (fabric_low_edges >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0)) begin
        fail($sformatf("hreadyout %b hresp %b irq %b in a fabric reset", hreadyout, hresp, irq));
      end
      if (fabric_low_edges != 1 && $isunknown({hreadyout, hresp, irq})) begin
        fail($sformatf("hreadyout %b hresp %b irq %b unknown", hreadyout, hresp, irq));
      end
    end
  end

  // expected results across configuration changes

  function automatic void expect_limit_change(int limit);
    foreach (expected[i]) begin
      add_candidate(expected[i], limit);
    end
    limit_other = limit;
  endfunction

  function automatic void limit_settled(int limit);
    limit_now = limit;
    limit_other = limit;
  endfunction

  // frames that end their input this late after hresetn rises start decoding with the default limit
  function automatic void fabric_released();
    fabric_released_at = $realtime;
    settle_pending = 1;
    settle_time = $realtime + FABRIC_CONFIGURED_NS;
    if (ready_awaited) begin
      ready_deadline = $realtime + CORE_CONFIGURED_NS + period_ns;
    end
  endfunction

  // core reset: rst_n low for exactly the minimum length from an arbitrary phase

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    core_resetting = 1;
    #(CORE_RESET_CYCLES * period_ns);
    rst_n = 1'b1;
    core_reset_released();
  endtask

  // the same, beside the main process, for resets that overlap a fabric reset
  event core_reset_start;

  always begin
    @(core_reset_start);
    core_reset_pulse();
  end

  function automatic void core_reset_released();
    expected.delete();
    input_last_times.delete();
    beats_after_last.delete();
    out_beat = 0;
    offer_pending = 0;
    assembling = new();
    in_beat = 0;
    dropping = 0;
    count_frames = 0;
    count_uncorrectable = 0;
    count_framing = 0;
    count_corrected = 0;
    corrected_known = 1;
    core_resetting = 0;
    limit_settled(ctrl_shadow);
    ready_awaited = 1;
    ready_deadline = $realtime + CORE_CONFIGURED_NS + period_ns;
    core_released_at = $realtime;
  endfunction

  // AHB-Lite master: responses as sampled at the hclk edge, requests driven just after it

  bit sampled_ready;
  bit sampled_readyout;
  bit sampled_resp;
  bit [31:0] sampled_rdata;
  bit sampled_reset;
  logic sampled_irq;
  logic [33:0] sampled_unknown;

  always @(posedge hclk) begin : fabric_sample
    sampled_ready = (hready === 1'b1);
    sampled_readyout = (hreadyout === 1'b1);
    sampled_resp = (hresp === 1'b1);
    sampled_rdata = hrdata;
    sampled_reset = (hresetn === 1'b1);
    sampled_irq = irq;
    sampled_unknown = {hready, hresp, hrdata};
  end

  task automatic next_hclk();
    @(posedge hclk);
    #(SKEW_NS);
  endtask

  typedef struct {
    bit select;
    bit [1:0] kind;
    bit [11:0] address;
    bit write;
    bit [2:0] size;
    bit [31:0] data;
    bit error;
    bit check;
    bit [31:0] value;
  } transfer_t;

  transfer_t transfers [$];
  bit [31:0] read_data [$];

  function automatic void push(bit select, bit [1:0] kind, bit [11:0] address, bit write, bit [2:0] size, bit [31:0] data,
                               bit error, bit check, bit [31:0] value);
    transfer_t transfer;
    transfer.select = select;
    transfer.kind = kind;
    transfer.address = address;
    transfer.write = write;
    transfer.size = size;
    transfer.data = data;
    transfer.error = error;
    transfer.check = check;
    transfer.value = value;
    transfers.push_back(transfer);
  endfunction

  function automatic void push_write(bit [11:0] address, bit [31:0] data);
    push(1, NONSEQ, address, 1, 3'd2, data, 0, 0, 0);
  endfunction

  function automatic void push_read(bit [11:0] address);
    push(1, NONSEQ, address, 0, 3'd2, 0, 0, 0, 0);
  endfunction

  function automatic void push_expect(bit [11:0] address, bit [31:0] value);
    push(1, NONSEQ, address, 0, 3'd2, 0, 0, 1, value);
  endfunction

  task automatic drive_address(int index);
    if (index < 0) begin
      hsel = 1'b0;
      htrans = IDLE;
      haddr = '0;
      hwrite = 1'b0;
      hsize = 3'd2;
    end else begin
      hsel = transfers[index].select;
      htrans = transfers[index].kind;
      haddr = transfers[index].address;
      hwrite = transfers[index].write;
      hsize = transfers[index].size;
    end
  endtask

  function automatic void complete(int index, int waits, bit error_seen, bit ignored);
    transfer_t transfer;
    string name;
    transfer = transfers[index];
    name = $sformatf("%03h size %0d trans %0d sel %0d", transfer.address, transfer.size, transfer.kind, transfer.select);
    if (transfer.write) begin
      name = {"write ", name};
    end else begin
      name = {"read ", name};
    end
    if ($isunknown(sampled_unknown[33:32])) begin
      fail({name, ": unknown response"});
    end else if (ignored) begin
      if (waits != 0 || sampled_resp) begin
        fail($sformatf("%s in a fabric reset: %0d waits, hresp %b", name, waits, sampled_resp));
      end
    end else if (transfer.error) begin
      if (!(waits == 1 && error_seen && sampled_resp)) begin
        fail($sformatf("%s: expected a two-cycle ERROR, saw %0d waits, first cycle hresp %b, last %b", name, waits, error_seen,
                       sampled_resp));
      end
    end else if (waits != 0 || sampled_resp) begin
      fail($sformatf("%s: expected OKAY with no wait, saw %0d waits and hresp %b", name, waits, sampled_resp));
    end
    if (!transfer.write && transfer.select && transfer.kind[1] && !transfer.error) begin
      if (!ignored && $isunknown(sampled_unknown[31:0])) begin
        fail({name, ": unknown read data"});
      end
      read_data.push_back(sampled_rdata);
      if (transfer.check && !ignored && sampled_rdata !== transfer.value) begin
        fail($sformatf("%s: read %h, expected %h", name, sampled_rdata, transfer.value));
      end
    end
  endfunction

  // runs the queued transfers back to back; with fabric_release set, hresetn rises with the first address phase
  task automatic ahb_run(bit fabric_release = 0);
    int next;
    int address_index;
    int data_index;
    int waits;
    bit error_seen;
    bit ignored;
    read_data.delete();
    next = 0;
    data_index = -1;
    waits = 0;
    error_seen = 0;
    ignored = 0;
    next_hclk();
    if (fabric_release) begin
      hresetn = 1'b1;
      fabric_released();
    end
    address_index = -1;
    if (transfers.size() > 0) begin
      address_index = next;
      next++;
    end
    drive_address(address_index);
    while (address_index >= 0 || data_index >= 0) begin
      next_hclk();
      if (data_index >= 0) begin
        if (sampled_ready) begin
          complete(data_index, waits, error_seen, ignored);
          data_index = -1;
        end else begin
          waits++;
          error_seen = error_seen || sampled_resp;
          if (waits > 4) begin
            fail("AHB transfer stalled");
            data_index = -1;
            address_index = -1;
          end
        end
      end
      if (sampled_ready || !sampled_reset) begin
        if (address_index >= 0) begin
          data_index = address_index;
          ignored = !sampled_reset;
          hwdata = transfers[address_index].data;
          waits = 0;
          error_seen = 0;
        end
        address_index = -1;
        if (next < transfers.size()) begin
          address_index = next;
          next++;
        end
        drive_address(address_index);
      end
    end
    transfers.delete();
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    push_write(address, data);
    ahb_run();
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    push_read(address);
    ahb_run();
    data = read_data[0];
  endtask

  task automatic ahb_expect(bit [11:0] address, bit [31:0] value);
    push_expect(address, value);
    ahb_run();
  endtask

  // CTRL written, then the frames in flight may use either limit until the core reports the new one
  task automatic write_limit(int limit);
    ahb_write(CTRL, limit);
    ctrl_shadow = limit;
    expect_limit_change(limit);
  endtask

  // polls STATUS until the core reports the limit, at most STATUS_BOUND_NS after since
  task automatic wait_limit(int limit, realtime since);
    bit [31:0] status;
    forever begin
      ahb_read(STATUS, status);
      if (status[16] && status[11:8] == limit) begin
        break;
      end
      if ($realtime > since + STATUS_BOUND_NS) begin
        fail($sformatf("STATUS %h, not pass limit %0d, %0.1f ns on", status, limit, $realtime - since));
        break;
      end
    end
    limit_settled(limit);
    settle_pending = 0;
  endtask

  task automatic set_limit(int limit);
    write_limit(limit);
    wait_limit(limit, $realtime);
  endtask

  task automatic settle();
    repeat (SETTLE_HCLK) begin
      next_hclk();
    end
  endtask

  // waits until every frame sent has come out
  task automatic drain(int cycles = 50000);
    int waited;
    waited = 0;
    while (send_data.size() > 0 || in_valid || in_beat > 0 || dropping || expected.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > cycles) begin
        fail($sformatf("drain: %0d beats to send, %0d frames expected, output at beat %0d", send_data.size(),
                       expected.size(), out_beat));
        break;
      end
    end
  endtask

  task automatic out_frames_wait(int count, int cycles);
    int target;
    target = frames_out + count;
    while (frames_out < target && cycles > 0) begin
      @(posedge clk);
      cycles--;
    end
    if (frames_out < target) begin
      fail("no frame came out");
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // snapshot counters against the frames seen since the last core reset, with the decoder idle
  task automatic check_counters();
    settle();
    push_expect(FRAMES, count_frames);
    push_expect(UNCORRECTABLE, count_uncorrectable);
    push_expect(FRAMING, count_framing);
    if (corrected_known) begin
      push_expect(CORRECTED, count_corrected);
    end
    ahb_run();
    if (corrected_known) begin
      $display("counters: frames %0d uncorrectable %0d framing %0d corrected %0d", count_frames, count_uncorrectable,
               count_framing, count_corrected);
    end else begin
      $display("counters: frames %0d uncorrectable %0d framing %0d, corrected not known", count_frames, count_uncorrectable,
               count_framing);
    end
  endtask

  // irq follows IRQ_STATUS and IRQ_ENABLE within two hclk cycles
  task automatic check_irq(bit value);
    repeat (2) begin
      next_hclk();
    end
    if (sampled_irq !== value) begin
      fail($sformatf("irq %b, expected %b", sampled_irq, value));
    end
  endtask

  task automatic check_status(bit [31:0] value);
    bit [31:0] status;
    ahb_read(STATUS, status);
    if (status !== value) begin
      fail($sformatf("STATUS %h, expected %h", status, value));
    end
  endtask

  // tests

  task automatic test_workload();
    int count;
    int first;
    real cycles;
    count = 16;
    for (int f = 0; f < count; f++) begin
      send(random_frame(48));
    end
    drain();
    first = 5;
    if (last_beat_times.size() == count) begin
      cycles = (last_beat_times[count - 1] - last_beat_times[first - 1]) / (count - first) / period_ns;
      $display("FIGURE frame_cycles %0.1f", cycles);
    end else begin
      fail($sformatf("%0d frames out of %0d", last_beat_times.size(), count));
    end

    // latency from the in_last beat to the first output beat: the first frame finds the decoder idle
    if (first_beat_latencies.size() == count) begin
      real total;
      real worst;
      total = 0.0;
      worst = 0.0;
      for (int f = first - 1; f < count; f++) begin
        total += first_beat_latencies[f];
        worst = (first_beat_latencies[f] > worst) ? first_beat_latencies[f] : worst;
      end
      $display("FIGURE latency_idle_cycles %0.1f", first_beat_latencies[0]);
      $display("FIGURE latency_workload_cycles %0.1f", total / (count - first + 1));
      $display("FIGURE latency_workload_max_cycles %0.1f", worst);
    end

    // with both slots free the second frame follows the first by exactly one frame input time
    for (int i = 1; i < input_last_times.size(); i++) begin
      real spacing;
      spacing = (input_last_times[i] - input_last_times[i - 1]) / period_ns;
      if (spacing < FRAME_INPUT_CYCLES - 0.5 || (i == 1 && spacing > FRAME_INPUT_CYCLES + 0.5)) begin
        fail($sformatf("input frames %0d and %0d ended %0.1f cycles apart", i - 1, i, spacing));
      end
    end
    check_counters();
  endtask

  task automatic test_backpressure();
    set_limit(2);
    gap_percent = 20;
    gap_longest = 12;
    ready_percent = 85;
    ready_hold_longest = 10;
    for (int f = 0; f < 6; f++) begin
      int count;
      if (f == 0) begin
        count = 0;
      end else if (f == 3) begin
        count = 90;
      end else begin
        count = source.below(64);
      end
      send(random_frame(count));
    end
    drain();
    ready_percent = 95;
    ready_hold_longest = 60;
    gap_percent = 5;
    gap_longest = 200;
    for (int f = 0; f < 3; f++) begin
      send(random_frame(1 + source.below(48)));
    end
    drain();
    check_counters();
  endtask

  task automatic test_framing();
    frame_model frame;
    int framing;
    // short frames, each followed by frames that must decode
    send_beats(random_frame(20), 300, 299);
    send(random_frame(30));
    send(clean_frame());
    send_beats(clean_frame(), 1, 0);
    send_beats(random_frame(10), 511, 510);
    send(random_frame(12));
    // long frames
    send_beats(random_frame(25), 549, 548);
    send(random_frame(30));
    send_beats(random_frame(5), 513, 512);
    send(clean_frame());
    // odd short frame that misaligns the rows
    send_beats(random_frame(40), 201, 200);
    send(random_frame(3));
    drain();
    check_counters();
    framing = count_framing;
    if (framing != 6) begin
      fail($sformatf("%0d framing errors counted by the bench, expected 6", framing));
    end
  endtask

  task automatic test_uncorrectable();
    frame_model frame;
    frame_model trial;
    int uncorrectable;
    // no progress at pass 2: every word of a 4 x 4 block holds four errors
    frame = clean_frame();
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        frame.flip(10 + 60 * i, 20 + 60 * j);
      end
    end
    send(frame);
    // no progress after some passes that corrected
    send(stuck_frame(4, 6));
    drain();
    // pass limit below the passes needed
    set_limit(3);
    send(many_pass_frame(5, 7));
    send(random_frame(48));
    drain();
    // limits below 2 act as 2
    for (int limit = 0; limit <= 2; limit++) begin
      set_limit(limit);
      send(clean_frame());
      frame = clean_frame();
      for (int c = 0; c < 4; c++) begin
        frame.flip(5, c);
      end
      send(frame);
      send(random_frame(48));
      send(spread_frame());
      send(triple_frame());
      drain();
    end
    set_limit(15);
    send(many_pass_frame(9, 15));
    drain();
    // a limit written while a frame decodes: that frame keeps the limit latched at its first pass
    set_limit(8);
    send(many_pass_frame(6, 8));
    while (send_data.size() > 0 || in_beat > 0) begin
      @(posedge clk);
    end
    wait_cycles(150);
    ahb_write(CTRL, 2);
    ctrl_shadow = 2;
    limit_other = 2;
    wait_limit(2, $realtime);
    drain();
    send(many_pass_frame(6, 8));
    drain();
    check_counters();
    if (count_uncorrectable < 7) begin
      fail($sformatf("%0d uncorrectable frames in the model, the test meant at least 7", count_uncorrectable));
    end
  endtask

  // every correction aimed at one lane, with the pass limit at the passes that the frames need, so
  // that a word lost under contention and corrected a pass later shows as an uncorrectable frame
  task automatic test_stress();
    frame_model frame;
    frame_model trial;
    trial = new();
    set_limit(3);
    // rows 0 to 2 fail in the row pass and hold every column's errors
    for (int f = 0; f < 2; f++) begin
      forever begin
        frame = clean_frame();
        for (int c = 0; c < 256; c++) begin
          bit [2:0] rows;
          rows = 3'b000;
          while (rows == 3'b000) begin
            rows = 3'(source.below(8));
            if (source.below(4) != 0) begin
              rows = 3'b111;
            end
          end
          for (int r = 0; r < 3; r++) begin
            if (rows[r]) begin
              frame.flip(f == 0 ? r : 253 + r, c);
            end
          end
        end
        trial.copy_from(frame);
        trial.decode(8);
        if (trial.pass_corrections[0] == 0 && trial.pass_failed[0] && !trial.uncorrectable && trial.passes == 3) begin
          break;
        end
      end
      $display("stress frame: %s", trial.summary());
      send(frame);
    end
    drain();
    set_limit(2);
    // every row corrected in the row pass into columns 0 to 2
    frame = clean_frame();
    for (int r = 0; r < 256; r++) begin
      bit [2:0] columns;
      columns = 3'b000;
      while (columns == 3'b000) begin
        columns = 3'(source.below(8));
      end
      for (int c = 0; c < 3; c++) begin
        if (columns[c]) begin
          frame.flip(r, c);
        end
      end
    end
    send(frame);
    send(random_frame(48));
    drain();
    check_counters();
  endtask

  task automatic test_ahb();
    bit [31:0] value;
    frame_model frame;
    // reset values
    push_expect(ID, ID_VALUE);
    push_expect(CTRL, 32'h8);
    push_expect(IRQ_STATUS, 0);
    push_expect(IRQ_ENABLE, 0);
    push_expect(FRAMES, 0);
    push_expect(UNCORRECTABLE, 0);
    push_expect(FRAMING, 0);
    push_expect(CORRECTED, 0);
    ahb_run();
    check_status(32'h0001_0800);
    // access types
    push_write(ID, 32'hFFFF_FFFF);
    push_write(STATUS, 32'hFFFF_FFFF);
    push_write(FRAMES, 32'hFFFF_FFFF);
    push_write(CORRECTED, 32'hFFFF_FFFF);
    push_write(CTRL, 32'hFFFF_FFF5);
    push_expect(ID, ID_VALUE);
    push_expect(CTRL, 32'h5);
    push_expect(FRAMES, 0);
    push_expect(CORRECTED, 0);
    push_write(IRQ_ENABLE, 32'hFFFF_FFFE);
    push_expect(IRQ_ENABLE, 32'h2);
    push_write(IRQ_ENABLE, 32'h1);
    push_expect(IRQ_ENABLE, 32'h1);
    push_write(IRQ_STATUS, 32'hFFFF_FFFF);
    push_expect(IRQ_STATUS, 0);
    ahb_run();
    ctrl_shadow = 5;
    wait_limit(5, $realtime);
    // unmapped addresses
    for (int a = 12'h024; a < 12'h100; a += 12'h04C) begin
      push_write(a, 32'hDEAD_BEEF);
      push_expect(a, 0);
    end
    push_write(12'hFFC, 32'h1234_5678);
    push_expect(12'hFFC, 0);
    push_expect(12'h800, 0);
    push_expect(CTRL, 32'h5);
    ahb_run();
    // ERROR for other sizes and for unaligned addresses, with no effect
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        push(1, NONSEQ, CTRL, 1, 3'(size), 32'h3, 1, 0, 0);
        push(1, NONSEQ, CTRL, 0, 3'(size), 0, 1, 0, 0);
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      push(1, NONSEQ, CTRL + 12'(offset), 1, 3'd2, 32'h3, 1, 0, 0);
      push(1, NONSEQ, IRQ_STATUS + 12'(offset), 1, 3'd2, 32'h3, 1, 0, 0);
      push(1, NONSEQ, ID + 12'(offset), 0, 3'd2, 0, 1, 0, 0);
    end
    push(1, NONSEQ, CTRL, 1, 3'd0, 32'h3, 1, 0, 0);
    push(1, SEQ, CTRL, 1, 3'd2, 32'h6, 0, 0, 0);
    push(1, NONSEQ, CTRL, 1, 3'd1, 32'h3, 1, 0, 0);
    push_expect(CTRL, 32'h6);
    push(1, SEQ, CTRL, 1, 3'd2, 32'h5, 0, 0, 0);
    push_expect(CTRL, 32'h5);
    // IDLE, BUSY and unselected transfers do nothing
    push(1, IDLE, CTRL, 1, 3'd2, 32'h3, 0, 0, 0);
    push(1, BUSY, CTRL, 1, 3'd2, 32'h3, 0, 0, 0);
    push(0, NONSEQ, CTRL, 1, 3'd2, 32'h3, 0, 0, 0);
    push(1, IDLE, CTRL, 1, 3'd0, 32'h3, 0, 0, 0);
    push(0, NONSEQ, CTRL, 1, 3'd0, 32'h3, 0, 0, 0);
    push_expect(CTRL, 32'h5);
    ahb_run();
    // an unaligned address phase held by another slave's wait state
    next_hclk();
    other_ready = 1'b0;
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = CTRL + 12'd1;
    hwrite = 1'b1;
    hsize = 3'd2;
    hwdata = 32'h3;
    repeat (3) begin
      next_hclk();
      if (!sampled_readyout || sampled_resp) begin
        fail("slave answered an address phase while hready was low");
      end
    end
    other_ready = 1'b1;
    next_hclk();
    hsel = 1'b0;
    htrans = IDLE;
    if (!sampled_readyout || sampled_resp) begin
      fail("slave answered an address phase while hready was low");
    end
    next_hclk();
    if (sampled_readyout || !sampled_resp) begin
      fail("no ERROR after the held address phase");
    end
    next_hclk();
    if (!sampled_readyout || !sampled_resp) begin
      fail("no second ERROR cycle after the held address phase");
    end
    ahb_expect(CTRL, 32'h5);
    // busy while a frame waits for the sink
    ready_percent = 0;
    ready_hold_longest = 0;
    send(random_frame(10));
    wait_cycles(1500);
    settle();
    check_status(32'h0001_0501);
    ready_percent = 100;
    drain();
    settle();
    check_status(32'h0001_0500);
    // events and the interrupt
    ahb_write(IRQ_ENABLE, 32'h0);
    ahb_write(IRQ_STATUS, 32'h3);
    irq_events = 0;
    frame = clean_frame();
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        frame.flip(100 + i, 50 + 60 * j);
      end
    end
    send(frame);
    drain();
    settle();
    ahb_expect(IRQ_STATUS, 32'h1);
    check_irq(0);
    ahb_write(IRQ_ENABLE, 32'h1);
    check_irq(1);
    ahb_write(IRQ_STATUS, 32'h2);
    ahb_expect(IRQ_STATUS, 32'h1);
    check_irq(1);
    ahb_write(IRQ_STATUS, 32'h1);
    ahb_expect(IRQ_STATUS, 32'h0);
    check_irq(0);
    irq_events = 0;
    ahb_write(IRQ_ENABLE, 32'h2);
    send_beats(random_frame(5), 100, 99);
    send(random_frame(5));
    drain();
    settle();
    ahb_expect(IRQ_STATUS, irq_events);
    check_irq(1);
    ahb_write(IRQ_ENABLE, 32'h1);
    check_irq(irq_events[0]);
    ahb_write(IRQ_STATUS, 32'h3);
    ahb_expect(IRQ_STATUS, 32'h0);
    check_irq(0);
    irq_events = 0;
    check_counters();
  endtask

  // frames that rst_n and hresetn meet; every limit between 2 and 15 gives them the same result
  task automatic keep_traffic(int frames);
    while (send_data.size() < 512 * frames) begin
      send(settled_frame(source.below(3) == 0 ? 0 : 48));
    end
  endtask

  task automatic test_reset_core();
    bit [31:0] status;
    set_limit(6);
    keep_traffic(2);
    // mid-input, mid-output and mid-decode
    for (int k = 0; k < 3; k++) begin
      int pause;
      pause = (k == 0) ? 700 : (k == 1) ? 1500 : 1150;
      wait_cycles(pause);
      #(0.13 + 0.29 * k);
      core_reset_pulse();
      keep_traffic(2);
    end
    // the reset's position swept over the configuration loop, with CTRL just written
    for (int k = 0; k < 32; k++) begin
      int limit;
      realtime released;
      limit = 3 + (k % 5);
      keep_traffic(2);
      write_limit(limit);
      #(0.77 * k + 0.053);
      core_reset_pulse();
      released = $realtime;
      push_read(STATUS);
      push_read(FRAMES);
      ahb_run();
      wait_limit(limit, core_released_at);
      ahb_read(FRAMES, status);
      if (status != 0 && $realtime - released < 400.0) begin
        fail($sformatf("FRAMES %0d right after a core reset", status));
      end
      // now and then a frame comes out between resets
      if (k % 8 == 7) begin
        out_frames_wait(1, 4000);
      end else begin
        wait_cycles(source.below(400));
      end
    end
    // resets in test_mode, where the core's logic enters reset two edges sooner
    test_mode = 1'b1;
    entry_edges = TEST_MODE_ENTRY_EDGES;
    for (int k = 0; k < 3; k++) begin
      keep_traffic(2);
      wait_cycles(300 + 500 * k);
      #(0.21 + 0.3 * k);
      core_reset_pulse();
      wait_limit(ctrl_shadow, core_released_at);
    end
    drain();
    test_mode = 1'b0;
    entry_edges = ENTRY_EDGES;
    check_counters();
    ahb_expect(CTRL, ctrl_shadow);
  endtask

  // hresetn for exactly the minimum length, with an access in the first cycle after it
  task automatic fabric_reset_pulse(int first_enable);
    next_hclk();
    hresetn = 1'b0;
    ctrl_shadow = 8;
    expect_limit_change(8);
    irq_events = 0;
    repeat (FABRIC_RESET_CYCLES - 1) begin
      next_hclk();
    end
    push_write(IRQ_ENABLE, first_enable);
    push_expect(STATUS, 0);
    push_expect(CTRL, 8);
    push_expect(IRQ_ENABLE, first_enable);
    push_expect(IRQ_STATUS, 0);
    ahb_run(1);
  endtask

  task automatic test_reset_fabric();
    set_limit(6);
    keep_traffic(2);
    wait_cycles(500);
    // transfers while hresetn is low are ignored
    next_hclk();
    hresetn = 1'b0;
    ctrl_shadow = 8;
    irq_events = 0;
    expect_limit_change(8);
    next_hclk();
    push_write(CTRL, 3);
    push_write(IRQ_ENABLE, 3);
    ahb_run();
    push_expect(ID, ID_VALUE);
    ahb_run(1);
    ahb_expect(CTRL, 8);
    ahb_expect(IRQ_ENABLE, 0);
    wait_limit(8, fabric_released_at);
    // the reset's position swept over the configuration loop, with CTRL just written
    for (int k = 0; k < 24; k++) begin
      keep_traffic(2);
      write_limit(5 + (k % 3));
      repeat (k % 12) begin
        next_hclk();
      end
      fabric_reset_pulse(k % 4);
      wait_limit(8, fabric_released_at);
      wait_cycles(source.below(300));
    end
    drain();
    check_counters();
  endtask

  task automatic test_reset_both();
    set_limit(6);
    for (int k = 0; k < 24; k++) begin
      int limit;
      keep_traffic(2);
      limit = 3 + (k % 4);
      write_limit(limit);
      #(0.61 * k + 0.113);
      // hresetn starts up to 12 ns after rst_n, and ends before or after it
      -> core_reset_start;
      #(0.5 * k);
      fabric_reset_pulse(1);
      if (rst_n !== 1'b1) begin
        @(posedge rst_n);
      end
      wait_limit(8, (core_released_at > fabric_released_at) ? core_released_at : fabric_released_at);
      if (k % 8 == 7) begin
        out_frames_wait(1, 4000);
      end else begin
        wait_cycles(source.below(400));
      end
    end
    drain();
    check_counters();
  endtask

  // a mix of frames, stalls and pass limits changed while frames are in flight
  task automatic test_random();
    gap_percent = 10;
    gap_longest = 30;
    ready_percent = 90;
    ready_hold_longest = 40;
    for (int f = 0; f < 14; f++) begin
      int kind;
      int count;
      while (send_data.size() > 256) begin
        @(posedge clk);
      end
      kind = source.below(10);
      case (kind)
        0: send(clean_frame());
        1: send(random_frame(1 + source.below(8)));
        2: send(random_frame(70 + source.below(50)));
        3: send(many_pass_frame(3, 9));
        4: send(stuck_frame(2, 8));
        5: begin
          count = 1 + source.below(511);
          send_beats(random_frame(30), count, count - 1);
        end
        6: begin
          count = 513 + source.below(60);
          send_beats(random_frame(30), count, count - 1);
        end
        default: send(random_frame(48));
      endcase
      if (source.below(4) == 0) begin
        set_limit(2 + source.below(14));
      end
    end
    drain();
    check_counters();
  endtask

  // A write of 1 to IRQ_STATUS bit 0 swept over the snapshot that carries an uncorrectable
  // frame's event. The transfers run back to back: an IRQ_STATUS read in cycle d - 2, the write
  // with its data phase in d, and UNCORRECTABLE reads in d, d + 1 and d + 2. An UNCORRECTABLE
  // read shows the snapshots taken before its cycle, an IRQ_STATUS read the bit at the end of
  // its own. The event comes with the first snapshot that counts the frame, or one loop (at
  // least 3 hclk cycles) earlier when the frame was sent in the core's own step, so a count
  // first shown in d + 1 or d + 2 puts the event at or after the write.
  task automatic test_irq_race();
    int trials;
    int outcomes [4];
    trials = 24;
    outcomes = '{0, 0, 0, 0};
    ahb_write(IRQ_ENABLE, 32'h1);
    hold_last = 1;
    for (int t = 0; t < trials; t++) begin
      bit [31:0] base;
      bit [31:0] value;
      bit seen_before;
      int shown;
      int target;
      while (send_data.size() < 1024) begin
        send(blocked_frame());
      end

      // the last beat waits for the sink, then goes 0 to 7 clk cycles after the count is read
      target = frames_out + 1;
      while (!(out_valid === 1'b1 && out_last === 1'b1)) begin
        @(posedge clk);
        #(SKEW_NS);
      end
      ahb_read(UNCORRECTABLE, base);
      ahb_expect(IRQ_STATUS, 32'h0);
      repeat (t / 3) begin
        @(posedge clk);
      end
      #(SKEW_NS * 2);
      release_last = 1;
      while (frames_out < target) begin
        @(posedge clk);
        #(SKEW_NS);
      end
      release_last = 0;

      // the transfers 1 to 3 hclk cycles later
      repeat (1 + t % 3) begin
        next_hclk();
      end
      push_read(IRQ_STATUS);
      push_write(IRQ_STATUS, 32'h1);
      push_read(UNCORRECTABLE);
      push_read(UNCORRECTABLE);
      push_read(UNCORRECTABLE);
      ahb_run();
      seen_before = read_data[0][0];
      shown = 3;
      for (int i = 2; i >= 0; i--) begin
        if (read_data[1 + i] == base + 1) begin
          shown = i;
        end
      end
      settle();
      ahb_expect(UNCORRECTABLE, base + 1);
      ahb_read(IRQ_STATUS, value);

      // the write clears a bit set before its data phase, never one set in it or later
      if (value[31:1] != 0) begin
        fail($sformatf("IRQ_STATUS %h after an uncorrectable frame", value));
      end
      if (seen_before || shown == 0) begin
        if (value[0]) begin
          fail($sformatf("trial %0d: IRQ_STATUS bit 0 not cleared by a write after the snapshot that set it", t));
        end
      end else if (shown < 3) begin
        if (!value[0]) begin
          fail($sformatf("trial %0d: IRQ_STATUS bit 0 lost to a write whose data phase came %0d cycles before the snapshot",
                         t, shown - 1));
        end
      end
      outcomes[seen_before ? 0 : shown == 0 ? 1 : shown == 1 ? 2 : 3]++;
      check_irq(value[0]);
      if (value[0]) begin
        ahb_write(IRQ_STATUS, 32'h1);
        check_irq(0);
      end
    end
    hold_last = 0;
    $display("irq race: event taken %0d times before the write's address phase, %0d in it, %0d in its data phase,",
             outcomes[0], outcomes[1], outcomes[2], " %0d later or unknown", outcomes[3]);
    if (outcomes[2] == 0) begin
      fail("the sweep never put the event in the write's data phase");
    end
    drain();
    check_counters();
  endtask

  // the review's failing cases
  task automatic test_review();
    frame_model frame;
    // a single error in the last row, read last by lane 3
    frame = clean_frame();
    frame.flip(255, 7);
    send(frame);
    // a single error in the last column word
    frame = clean_frame();
    frame.flip(7, 255);
    send(frame);
    frame = clean_frame();
    frame.flip(255, 255);
    frame.flip(0, 0);
    send(frame);
    // four errors in one row, then in one column
    frame = clean_frame();
    for (int c = 0; c < 4; c++) begin
      frame.flip(5, c);
    end
    send(frame);
    frame = clean_frame();
    for (int r = 0; r < 4; r++) begin
      frame.flip(64 * r + 9, 130);
    end
    send(frame);
    frame = clean_frame();
    for (int r = 0; r < 4; r++) begin
      frame.flip(200 + r, 17);
      frame.flip(200 + r, 99);
      frame.flip(200 + r, 160);
      frame.flip(200 + r, 250);
    end
    for (int c = 0; c < 3; c++) begin
      frame.flip(201, 30 + c);
    end
    send(frame);
    // the five-error row that a degree-1 locator accepted
    frame = clean_frame();
    frame.flip(0, 91);
    frame.flip(0, 188);
    frame.flip(0, 199);
    frame.flip(0, 224);
    frame.flip(0, 228);
    send(frame);
    // every position of both syndrome units once: one error in each row and each column
    frame = clean_frame();
    for (int r = 0; r < 256; r++) begin
      frame.flip(r, (r * 37 + 11) % 256);
    end
    send(frame);
    // 4- to 7-error words in a sweep over the rows
    frame = clean_frame();
    for (int r = 0; r < 256; r += 9) begin
      int count;
      count = 4 + (r % 4);
      for (int e = 0; e < count; e++) begin
        int column;
        column = source.below(256);
        if (!frame.errors[r][column]) begin
          frame.flip(r, column);
        end
      end
    end
    send(frame);
    drain();
    check_counters();
  endtask

  // main

  initial begin : main
    errors = 0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    init();
    begin
      bit [63:0] name_hash;
      name_hash = 64'(seed);
      for (int i = 0; i < test_name.len(); i++) begin
        name_hash = name_hash * 64'd131 + 64'(test_name[i]);
      end
      source = new(name_hash);
    end
    pacing = new(64'(seed) + 64'd77);
    gap_percent = 0;
    gap_longest = 1;
    gap_left = 0;
    ready_percent = 100;
    ready_hold_longest = 0;
    ready_hold_left = 0;
    assembling = new();
    in_beat = 0;
    dropping = 0;
    frames_in = 0;
    beats_taken = 0;
    out_beat = 0;
    frames_out = 0;
    mismatch_reports = 0;
    offer_pending = 0;
    hold_last = 0;
    release_last = 0;
    idle_beat = '0;
    core_resetting = 0;
    entry_edges = ENTRY_EDGES;
    ready_awaited = 0;
    ready_deadline = 0;
    settle_pending = 0;
    settle_time = 0;
    core_released_at = 0;
    fabric_released_at = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    fabric_low_edges = 0;
    count_frames = 0;
    count_uncorrectable = 0;
    count_framing = 0;
    count_corrected = 0;
    corrected_known = 1;
    ctrl_shadow = 8;
    irq_events = 0;
    limit_now = 8;
    limit_other = 8;

    rst_n = 1'b0;
    hresetn = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    out_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    other_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // both resets at their minimum length
    core_resetting = 1;
    repeat (FABRIC_RESET_CYCLES) begin
      next_hclk();
    end
    hresetn = 1'b1;
    fabric_released();
    #(CORE_RESET_CYCLES * period_ns - $realtime);
    rst_n = 1'b1;
    core_reset_released();
    $display("test %s seed %0d", test_name, seed);
    wait_limit(8, core_released_at);

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "uncorrectable": test_uncorrectable();
      "stress": test_stress();
      "ahb": test_ahb();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "review": test_review();
      "random": test_random();
      "irq_race": test_irq_race();
      default: fail({"no test named ", test_name});
    endcase

    $display("%0d frames in, %0d out, %0d beats taken", frames_in, frames_out, beats_taken);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(400_000.0);
    $display("ERROR: watchdog at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
