module ecc_lane_locator
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic in_valid,
  input  syndrome_t in_syndrome,
  input  logic [5:0] in_addr,
  output logic in_take,

  output logic out_valid,
  output gf_t out_sigma2,
  output gf_t out_sigma3,
  output syndrome_t out_syndrome,
  output logic [5:0] out_addr,
  input  logic out_take,

  output logic empty
);

  // a^(2^k), a linear map
  function automatic gf_t frobenius(input gf_t a, input int k);
    gf_t result;
    gf_t basis;
    result = '0;
    for (int i = 0; i < GF_BITS; i++) begin
      basis = gf_t'(1) << i;
      for (int j = 0; j < k; j++) begin
        basis = gf_mul(basis, basis);
      end
      if (a[i]) begin
        result = result ^ basis;
      end
    end
    return result;
  endfunction

  logic [5:1] valid;
  logic advance;
  logic gate_enable;
  logic gated_clk;

  syndrome_t syndrome [1:5];
  logic [5:0] addr [1:5];
  gf_t delta [1:4];
  gf_t numerator [1:4];
  gf_t cube;
  gf_t power15;
  gf_t power255;
  gf_t s1_numerator;

  gf_t s1;
  gf_t s3;
  gf_t s5;
  gf_t s1_squared;
  gf_t inverse;

  // the whole pipeline moves when its last word leaves or is absent
  assign advance = !valid[5] | out_take;
  assign in_take = advance;
  assign gate_enable = !reset_n | (advance & (in_valid | (|valid)));
  assign empty = !(|valid);

  ecc_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  assign s1 = in_syndrome[8:0];
  assign s3 = in_syndrome[17:9];
  assign s5 = in_syndrome[26:18];
  assign s1_squared = frobenius(s1, 1);
  assign inverse = frobenius(power255, 1);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], in_valid};
    end
  end

  // stage 1: D = S1^3 + S3, N = S1^2 S3 + S5
  always_ff @(posedge gated_clk) begin
    syndrome[1] <= in_syndrome;
    addr[1] <= in_addr;
    delta[1] <= gf_mul(s1_squared, s1) ^ s3;
    numerator[1] <= gf_mul(s1_squared, s3) ^ s5;
  end

  // stages 2 to 4: D^255 by squarings and three products
  always_ff @(posedge gated_clk) begin
    syndrome[2] <= syndrome[1];
    addr[2] <= addr[1];
    delta[2] <= delta[1];
    numerator[2] <= numerator[1];
    cube <= gf_mul(frobenius(delta[1], 1), delta[1]);

    syndrome[3] <= syndrome[2];
    addr[3] <= addr[2];
    delta[3] <= delta[2];
    numerator[3] <= numerator[2];
    power15 <= gf_mul(frobenius(cube, 2), cube);

    syndrome[4] <= syndrome[3];
    addr[4] <= addr[3];
    delta[4] <= delta[3];
    numerator[4] <= numerator[3];
    power255 <= gf_mul(frobenius(power15, 4), power15);
    s1_numerator <= gf_mul(syndrome[3][8:0], numerator[3]);
  end

  // stage 5: 1/D = D^510; D = 0 gives sigma2 = sigma3 = 0 without a special case
  always_ff @(posedge gated_clk) begin
    syndrome[5] <= syndrome[4];
    addr[5] <= addr[4];
    out_sigma2 <= gf_mul(numerator[4], inverse);
    out_sigma3 <= delta[4] ^ gf_mul(s1_numerator, inverse);
  end

  assign out_valid = valid[5];
  assign out_syndrome = syndrome[5];
  assign out_addr = addr[5];

endmodule
