package ecc_pkg;

  // sizing parameter: positions that a lane's Chien search tests per cycle
  localparam int CHIEN_WIDTH = 64;

  // frame geometry
  localparam int FRAME_SIZE = 256;
  localparam int LANES = 4;
  localparam int LANE_WORDS = 64;
  localparam int BEATS = 512;
  localparam int BEAT_BITS = 128;

  // code over GF(2^9), x^9 + x^4 + 1
  localparam int GF_BITS = 9;
  localparam logic [9:0] GF_POLY = 10'b10_0001_0001;
  localparam int SYN_BITS = 28;

  // scan chains by level
  localparam int LANE_SCAN_CHAINS = 2;
  localparam int FRAME_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + FRAME_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // pass limit
  localparam int PASS_LIMIT_BITS = 4;
  localparam logic [3:0] PASS_LIMIT_DEFAULT = 4'd8;

  typedef logic [GF_BITS-1:0] gf_t;

  // syndrome word: S1 in bits 8:0, S3 in 17:9, S5 in 26:18, S0 in 27
  typedef logic [SYN_BITS-1:0] syndrome_t;

  function automatic gf_t gf_mul(input gf_t a, input gf_t b);
    logic [2*GF_BITS-2:0] product;
    product = '0;
    for (int i = 0; i < GF_BITS; i++) begin
      if (b[i]) begin
        product = product ^ ({8'b0, a} << i);
      end
    end
    for (int i = 2 * GF_BITS - 2; i >= GF_BITS; i--) begin
      if (product[i]) begin
        product = product ^ ({7'b0, GF_POLY} << (i - GF_BITS));
      end
    end
    return product[GF_BITS-1:0];
  endfunction

  function automatic gf_t gf_square(input gf_t a);
    return gf_mul(a, a);
  endfunction

  typedef syndrome_t syndrome_table_t [FRAME_SIZE];

  // contribution of a one at position p: (alpha^p, alpha^3p, alpha^5p, 1)
  function automatic syndrome_table_t build_position_table();
    syndrome_table_t table_out;
    gf_t s1;
    gf_t s3;
    gf_t s5;
    s1 = 9'd1;
    s3 = 9'd1;
    s5 = 9'd1;
    for (int p = 0; p < FRAME_SIZE; p++) begin
      table_out[p] = {1'b1, s5, s3, s1};
      s1 = gf_mul(s1, 9'd2);
      s3 = gf_mul(s3, 9'd8);
      s5 = gf_mul(s5, 9'd32);
    end
    return table_out;
  endfunction

  localparam syndrome_table_t POSITION_TABLE = build_position_table();

  function automatic syndrome_t position_syndrome(input logic [7:0] p);
    return POSITION_TABLE[p];
  endfunction

endpackage
