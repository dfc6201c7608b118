module scan_toy (clk,
    test_mode,
    scan_en,
    data,
    flag,
    scan_in,
    scan_out);
 input clk;
 input test_mode;
 input scan_en;
 input data;
 output flag;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n0;
 wire n0_bar;
 wire n1;
 wire m0;
 wire m0_held;
 wire m1;
 wire clk_branch;

 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
 INVx1_ASAP7_75t_R i0 (.A(n0), .Y(n0_bar));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(n0), .SE(scan_en), .SI(n0_bar), .QN(n1));
 SDFHx1_ASAP7_75t_SL f2 (.CLK(clk), .D(n1), .SE(scan_en), .SI(n1), .QN(scan_out[0]));
 BUFx2_ASAP7_75t_R b0 (.A(clk), .Y(clk_branch));
 SDFHx1_ASAP7_75t_R g0 (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(m0));
 DLLx1_ASAP7_75t_R lockup (.CLK(clk), .D(m0), .Q(m0_held));
 SDFHx1_ASAP7_75t_R g1 (.CLK(clk_branch), .D(m0), .SE(scan_en), .SI(m0_held), .QN(m1));
 BUFx2_ASAP7_75t_R b1 (.A(m1), .Y(scan_out[1]));
 AND2x2_ASAP7_75t_R a0 (.A(n1), .B(m1), .Y(flag));
 TAPCELL_ASAP7_75t_R tap0 ();
endmodule
