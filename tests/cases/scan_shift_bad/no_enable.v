// One chain whose middle flop takes its shift enable from a data input

module no_enable (clk, scan_en, scan_in, scan_out, d);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input d;

 wire a0;
 wire a1;
 wire a2;

 SDFHx1_ASAP7_75t_R first0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_R middle0 (.CLK(clk), .D(d), .SE(d), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_R last0 (.CLK(clk), .D(d), .SE(scan_en), .SI(a1), .QN(a2));
 BUFx2_ASAP7_75t_R out0 (.A(a2), .Y(scan_out[0]));
endmodule
