module rrc_slice (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b2;
 wire b1_inverted;
 wire c0;
 wire c1;
 wire c2;
 wire d0;
 wire d1;

 SDFHx1_ASAP7_75t_R \chain0[0]$_DFF_P_  (.CLK(clk), .QN(a0), .D(rst_n), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \chain0[1]$_DFF_P_  (.CLK(clk), .QN(a1), .D(rst_n), .SE(scan_en), .SI(a0));
 SDFHx1_ASAP7_75t_R \chain0[2]$_DFF_P_  (.CLK(clk), .QN(a2), .D(rst_n), .SE(scan_en), .SI(a1));
 BUFx2_ASAP7_75t_R out0 (.A(a2), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R \chain1[0]$_DFF_P_  (.CLK(clk), .QN(b0), .D(rst_n), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \chain1[1]$_DFF_P_  (.CLK(clk), .QN(b1), .D(rst_n), .SE(scan_en), .SI(b0));
 INVx1_ASAP7_75t_R extra_inverter (.A(b1), .Y(b1_inverted));
 SDFHx1_ASAP7_75t_R \chain1[2]$_DFF_P_  (.CLK(clk), .QN(b2), .D(rst_n), .SE(scan_en), .SI(b1_inverted));
 BUFx2_ASAP7_75t_R out1 (.A(b2), .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_R \chain2[0]$_DFF_P_  (.CLK(clk), .QN(c0), .D(rst_n), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \chain2[1]$_DFF_P_  (.CLK(clk), .QN(c1), .D(rst_n), .SE(scan_en), .SI(c0));
 SDFHx1_ASAP7_75t_R \chain2[2]$_DFF_P_  (.CLK(clk), .QN(c2), .D(rst_n), .SE(scan_en), .SI(c0));
 BUFx2_ASAP7_75t_R out2 (.A(c2), .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_R \chain3[0]$_DFF_P_  (.CLK(clk), .QN(d0), .D(rst_n), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \chain3[1]$_DFF_P_  (.CLK(clk), .QN(d1), .D(rst_n), .SE(scan_en), .SI(d0));
 BUFx2_ASAP7_75t_R out3 (.A(d1), .Y(scan_out[3]));
endmodule
