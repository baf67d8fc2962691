module ecc_top_regs
  import ecc_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic scan_en,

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

  // handshake with the core side
  output logic request,
  output logic [PASS_LIMIT_BITS-1:0] request_limit,
  input  logic acknowledge,

  // status copy of the core side
  input  logic copy_busy,
  input  logic [PASS_LIMIT_BITS-1:0] copy_limit,
  input  logic copy_configured,
  input  logic [31:0] copy_frames,
  input  logic [31:0] copy_uncorrectable,
  input  logic [31:0] copy_framing,
  input  logic [31:0] copy_corrected,
  input  logic copy_uncorrectable_event,
  input  logic copy_framing_event
);

  localparam logic [31:0] ID_VALUE = 32'hECC0_0100;

  logic acknowledge_synced;
  logic turn;
  logic requested;
  logic capture;
  logic snapshot_clk;
  logic status_busy;
  logic [PASS_LIMIT_BITS-1:0] status_limit;
  logic status_configured;
  logic [31:0] frames;
  logic [31:0] uncorrectable;
  logic [31:0] framing;
  logic [31:0] corrected;

  logic transfer;
  logic size_ok;
  logic error_start;
  logic read_start;
  logic write_start;
  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;
  logic read_clk;

  logic [PASS_LIMIT_BITS-1:0] ctrl_limit;
  logic [PASS_LIMIT_BITS-1:0] ctrl_limit_next;
  logic [1:0] irq_status;
  logic [1:0] irq_status_next;
  logic [1:0] irq_enable;
  logic [1:0] irq_enable_next;
  logic [1:0] events;
  logic [31:0] read_data;

  // handshake: this side's step when the acknowledge has caught up
  ecc_sync u_acknowledge_sync (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  assign turn = ~(acknowledge_synced ^ request);

  // the first step after reset answers no request of this side, so its copy
  // is not taken
  assign capture = turn & requested & hresetn;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      requested <= 1'b0;
      request_limit <= PASS_LIMIT_DEFAULT;
    end else if (turn) begin
      request <= ~request;
      requested <= 1'b1;
      request_limit <= ctrl_limit;
    end
  end

  // status snapshot
  ecc_clock_gate u_snapshot_gate (
    .clk(hclk),
    .enable(capture | ~hresetn),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!hresetn) begin
      status_busy <= 1'b0;
      status_limit <= '0;
      status_configured <= 1'b0;
      frames <= '0;
      uncorrectable <= '0;
      framing <= '0;
      corrected <= '0;
    end else begin
      status_busy <= copy_busy;
      status_limit <= copy_limit;
      status_configured <= copy_configured;
      frames <= copy_frames;
      uncorrectable <= copy_uncorrectable;
      framing <= copy_framing;
      corrected <= copy_corrected;
    end
  end

  // address phase
  assign transfer = hsel & hready & htrans[1];
  assign size_ok = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
  assign error_start = transfer & ~size_ok;
  assign read_start = transfer & size_ok & ~hwrite;
  assign write_start = transfer & size_ok & hwrite;

  // response: two-cycle ERROR, otherwise no wait states
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      write_ctrl <= 1'b0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
    end else begin
      hreadyout <= ~error_start;
      hresp <= error_start | ~hreadyout;
      write_ctrl <= write_start & (haddr[11:2] == 10'd1);
      write_irq_status <= write_start & (haddr[11:2] == 10'd7);
      write_irq_enable <= write_start & (haddr[11:2] == 10'd8);
    end
  end

  // register file, data phase writes
  assign events = capture ? {copy_framing_event, copy_uncorrectable_event} : 2'b00;
  assign ctrl_limit_next = write_ctrl ? hwdata[PASS_LIMIT_BITS-1:0] : ctrl_limit;
  assign irq_enable_next = write_irq_enable ? hwdata[1:0] : irq_enable;

  // an event wins over a write of 1 to its bit
  assign irq_status_next = (irq_status & ~(write_irq_status ? hwdata[1:0] : 2'b00)) | events;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_limit <= PASS_LIMIT_DEFAULT;
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      irq <= 1'b0;
    end else begin
      ctrl_limit <= ctrl_limit_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // read data, taken from the next register values so that a read right
  // behind a write returns the written value
  always_comb begin
    case (haddr[11:2])
      10'd0: read_data = ID_VALUE;
      10'd1: read_data = {28'd0, ctrl_limit_next};
      10'd2: read_data = {15'd0, status_configured, 4'd0, status_limit, 7'd0, status_busy};
      10'd3: read_data = frames;
      10'd4: read_data = uncorrectable;
      10'd5: read_data = framing;
      10'd6: read_data = corrected;
      10'd7: read_data = {30'd0, irq_status_next};
      10'd8: read_data = {30'd0, irq_enable_next};
      default: read_data = 32'd0;
    endcase
  end

  ecc_clock_gate u_read_gate (
    .clk(hclk),
    .enable(read_start | ~hresetn),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    hrdata <= hresetn ? read_data : 32'd0;
  end

endmodule
