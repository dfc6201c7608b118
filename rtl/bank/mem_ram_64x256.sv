module mem_ram_64x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_active,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [5:0]   bist_addr,
  input  logic         bist_wbit
);

  // bist multiplexer
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata;

  assign macro_ce = bist_active ? (bist_read || bist_write) : ce;
  assign macro_we = bist_active ? bist_write : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? {256{bist_wbit}} : wdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // test-mode observation
  // Each bit captures the write data of its own position, and bits [7:0] also take
  // {ce, we, addr}, so every macro input reaches one flip-flop.
  logic [255:0] observation;

  always_ff @(posedge clk) begin
    observation <= macro_wdata ^ {248'd0, macro_ce, macro_we, macro_addr};
  end

  assign rdata = test_mode ? observation : macro_rdata;

endmodule
