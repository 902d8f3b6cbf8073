// Two chains, the second cut after its first flop

module cut_chain (clk, scan_en, scan_in, scan_out, d);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input d;

 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b2;

 SDFHx1_ASAP7_75t_R first0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_R middle0 (.CLK(clk), .D(d), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_R last0 (.CLK(clk), .D(d), .SE(scan_en), .SI(a1), .QN(a2));
 BUFx2_ASAP7_75t_L out0 (.A(a2), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R first1 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R middle1 (.CLK(clk), .D(b0), .SE(scan_en), .SI(d), .QN(b1));
 SDFHx1_ASAP7_75t_R last1 (.CLK(clk), .D(d), .SE(scan_en), .SI(b1), .QN(b2));
 BUFx2_ASAP7_75t_L out1 (.A(b2), .Y(scan_out[1]));
endmodule
