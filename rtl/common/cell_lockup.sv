module cell_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // transparent while clk is low, so the next chain segment sees the old bit for half a cycle more
  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
