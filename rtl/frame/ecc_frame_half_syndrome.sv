module ecc_frame_half_syndrome
  import ecc_pkg::*;
(
  input  logic [BEAT_BITS-1:0] data,
  output logic [1:0][SYN_BITS-1:0] sum
);

  // two sums of 64 columns each, in the left half's basis
  localparam int GROUP_BITS = BEAT_BITS / 2;

  for (genvar g = 0; g < 2; g++) begin : g_group
    always_comb begin
      sum[g] = '0;
      for (int k = g * GROUP_BITS; k < (g + 1) * GROUP_BITS; k++) begin
        sum[g] = sum[g] ^ ({SYN_BITS{data[k]}} & position_syndrome(8'(k)));
      end
    end
  end

endmodule
