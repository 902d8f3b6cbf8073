// Three chains with no output for the third

module missing_port (clk, scan_en, scan_in, scan_out, d);
 input clk;
 input scan_en;
 input [2:0] scan_in;
 output [1:0] scan_out;
 input d;

 wire a0;
 wire a1;
 wire b0;
 wire b1;
 wire c0;
 wire c1;

 SDFHx1_ASAP7_75t_R first0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_R last0 (.CLK(clk), .D(d), .SE(scan_en), .SI(a0), .QN(a1));
 INVx1_ASAP7_75t_SL out0 (.A(a1), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R first1 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R last1 (.CLK(clk), .D(d), .SE(scan_en), .SI(b0), .QN(b1));
 BUFx2_ASAP7_75t_R out1 (.A(b1), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R first2 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[2]), .QN(c0));
 SDFHx1_ASAP7_75t_R last2 (.CLK(clk), .D(c0), .SE(scan_en), .SI(c0), .QN(c1));
endmodule
