// Bad input for the scan shift check: the second flop of chain 1 has its scan
// enable tied low, so it loads its data input while the chain shifts. The
// chain is stitched, so only the simulation can find the fault.
module scan_case (clk,
    scan_en,
    test_mode,
    data,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire chain0_a;
 wire chain0_b;
 wire chain1_a;
 wire chain1_a_inverted;
 wire chain1_b;
 wire chain1_c;

 SDFHx1_ASAP7_75t_R first0 (.CLK(clk),
    .D(data),
    .QN(chain0_a),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L second0 (.CLK(clk),
    .D(data),
    .QN(chain0_b),
    .SE(scan_en),
    .SI(chain0_a));
 BUFx2_ASAP7_75t_R out0 (.A(chain0_b),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R first1 (.CLK(clk),
    .D(data),
    .QN(chain1_a),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_SL flip1 (.A(chain1_a),
    .Y(chain1_a_inverted));
 SDFHx1_ASAP7_75t_R second1 (.CLK(clk),
    .D(data),
    .QN(chain1_b),
    .SE(1'b0),
    .SI(chain1_a_inverted));
 SDFHx1_ASAP7_75t_R third1 (.CLK(clk),
    .D(data),
    .QN(chain1_c),
    .SE(scan_en),
    .SI(chain1_b));
 BUFx2_ASAP7_75t_R out1 (.A(chain1_c),
    .Y(scan_out[1]));
endmodule
