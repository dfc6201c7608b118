module dsu_bank (clk,
    data,
    result);
 input clk;
 input data;
 output result;

 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 wire n10;
 wire n11;
 wire n12;

 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(data), .QN(n0));
 INVx1_ASAP7_75t_SL inverter0 (.A(n0), .Y(n1));
 INVx1_ASAP7_75t_SL inverter1 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_SL inverter2 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_SL inverter3 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_SL inverter4 (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_SL inverter5 (.A(n5), .Y(n6));
 INVx1_ASAP7_75t_SL inverter6 (.A(n6), .Y(n7));
 INVx1_ASAP7_75t_SL inverter7 (.A(n7), .Y(n8));
 INVx1_ASAP7_75t_SL inverter8 (.A(n8), .Y(n9));
 INVx1_ASAP7_75t_SL inverter9 (.A(n9), .Y(n10));
 INVx1_ASAP7_75t_SL inverter10 (.A(n10), .Y(n11));
 INVx1_ASAP7_75t_SL inverter11 (.A(n11), .Y(n12));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(n12), .QN(result));
 TAPCELL_ASAP7_75t_R tap0 ();
endmodule
