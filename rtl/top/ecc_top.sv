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

endmodule
