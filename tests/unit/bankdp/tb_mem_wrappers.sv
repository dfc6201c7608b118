module tb_mem_wrappers;

  logic clk;
  logic done [3];
  int   passed [3];
  int   failed [3];

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  bankdp_regfile_check #(.ADDRESS_BITS(5), .WIDTH(46)) u_res_tag (
    .clk (clk), .done (done[0]), .passed (passed[0]), .failed (failed[0])
  );

  bankdp_regfile_check #(.ADDRESS_BITS(6), .WIDTH(64)) u_smp_lo (
    .clk (clk), .done (done[1]), .passed (passed[1]), .failed (failed[1])
  );

  bankdp_ram_check u_desc (
    .clk (clk), .done (done[2]), .passed (passed[2]), .failed (failed[2])
  );

  initial begin
    wait (done[0] && done[1] && done[2]);
    $display("memory wrappers: %0d passed, %0d failed", passed[0] + passed[1] + passed[2], failed[0] + failed[1] + failed[2]);
    if (failed[0] + failed[1] + failed[2] != 0) begin
      $fatal(1, "memory wrappers failed");
    end
    $finish;
  end

endmodule
