module mem_rf_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_active,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [5:0]  bist_addr,
  input  logic        bist_wbit
);

  // bist multiplexer
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic [63:0] macro_rdata;

  assign macro_ren = bist_active ? bist_read : ren;
  assign macro_raddr = bist_active ? bist_addr : raddr;
  assign macro_wen = bist_active ? bist_write : wen;
  assign macro_waddr = bist_active ? bist_addr : waddr;
  assign macro_wdata = bist_active ? {64{bist_wbit}} : wdata;
  assign macro_wmask = bist_active ? {64{1'b1}} : wmask;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata)
  );

  // test-mode observation
  // Each bit captures wdata ^ wmask of its own position, and bits [13:0] also take
  // {ren, raddr, wen, waddr}, so every macro input reaches one flip-flop.
  logic [63:0] observation;

  always_ff @(posedge clk) begin
    observation <= macro_wdata ^ macro_wmask ^ {50'd0, macro_ren, macro_raddr, macro_wen, macro_waddr};
  end

  assign rdata = test_mode ? observation : macro_rdata;

endmodule
