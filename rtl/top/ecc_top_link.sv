module ecc_top_link
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // handshake with the fabric side
  input  logic request,
  input  logic [PASS_LIMIT_BITS-1:0] request_limit,
  output logic acknowledge,

  // applied configuration
  output logic configured,
  output logic [PASS_LIMIT_BITS-1:0] pass_limit,

  // events and status of the decoder
  input  logic busy,
  input  logic frame_sent,
  input  logic frame_uncorrectable,
  input  logic framing_error,
  input  logic corrections_valid,
  input  logic [9:0] corrections,

  // status copy for the fabric side
  output logic copy_busy,
  output logic [PASS_LIMIT_BITS-1:0] copy_limit,
  output logic copy_configured,
  output logic [31:0] copy_frames,
  output logic [31:0] copy_uncorrectable,
  output logic [31:0] copy_framing,
  output logic [31:0] copy_corrected,
  output logic copy_uncorrectable_event,
  output logic copy_framing_event
);

  logic request_synced;
  logic load;
  logic sample_fresh;
  logic previous_valid;
  logic [PASS_LIMIT_BITS-1:0] sample_limit;
  logic [PASS_LIMIT_BITS-1:0] previous_limit;
  logic uncorrectable_event;
  logic framing_event;
  logic uncorrectable_sent;
  logic [31:0] frames;
  logic [31:0] uncorrectable_frames;
  logic [31:0] framing_errors;
  logic [31:0] corrected;
  logic copy_clk;
  logic frames_clk;
  logic uncorrectable_clk;
  logic framing_clk;
  logic corrected_clk;

  // request toggle from the fabric side
  ecc_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_synced)
  );

  // no step while in reset: the copy must stay put until the fabric side
  // has finished a step that began before the reset
  assign load = (request_synced ^ acknowledge) & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // configuration, applied when two successive transfers agree
  always_ff @(posedge clk) begin
    if (load) begin
      sample_limit <= request_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_fresh <= 1'b0;
      previous_valid <= 1'b0;
      configured <= 1'b0;
      pass_limit <= PASS_LIMIT_DEFAULT;
    end else begin
      sample_fresh <= load;
      if (sample_fresh) begin
        previous_valid <= 1'b1;
        if (previous_valid && sample_limit == previous_limit) begin
          configured <= 1'b1;
          pass_limit <= sample_limit;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_fresh) begin
      previous_limit <= sample_limit;
    end
  end

  // sticky events, cleared when copied
  assign uncorrectable_sent = frame_sent & frame_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncorrectable_event <= 1'b0;
      framing_event <= 1'b0;
      copy_uncorrectable_event <= 1'b0;
      copy_framing_event <= 1'b0;
    end else if (load) begin
      uncorrectable_event <= 1'b0;
      framing_event <= 1'b0;
      copy_uncorrectable_event <= uncorrectable_event | uncorrectable_sent;
      copy_framing_event <= framing_event | framing_error;
    end else begin
      uncorrectable_event <= uncorrectable_event | uncorrectable_sent;
      framing_event <= framing_event | framing_error;
    end
  end

  // counters
  ecc_clock_gate u_frames_gate (
    .clk(clk),
    .enable(frame_sent | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(frames_clk)
  );

  ecc_clock_gate u_uncorrectable_gate (
    .clk(clk),
    .enable(uncorrectable_sent | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(uncorrectable_clk)
  );

  ecc_clock_gate u_framing_gate (
    .clk(clk),
    .enable(framing_error | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(framing_clk)
  );

  ecc_clock_gate u_corrected_gate (
    .clk(clk),
    .enable(corrections_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(corrected_clk)
  );

  always_ff @(posedge frames_clk) begin
    frames <= rst_n ? frames + 32'd1 : 32'd0;
  end

  always_ff @(posedge uncorrectable_clk) begin
    uncorrectable_frames <= rst_n ? uncorrectable_frames + 32'd1 : 32'd0;
  end

  always_ff @(posedge framing_clk) begin
    framing_errors <= rst_n ? framing_errors + 32'd1 : 32'd0;
  end

  always_ff @(posedge corrected_clk) begin
    corrected <= rst_n ? corrected + {22'd0, corrections} : 32'd0;
  end

  // status copy: no reset, loaded only at this side's step of the loop, so
  // that a core reset never changes it while the fabric side may be taking it
  ecc_clock_gate u_copy_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_busy <= busy;
    copy_limit <= pass_limit;
    copy_configured <= configured;
    copy_frames <= frames;
    copy_uncorrectable <= uncorrectable_frames;
    copy_framing <= framing_errors;
    copy_corrected <= corrected;
  end

endmodule
