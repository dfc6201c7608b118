module bankdp_regfile_check #(
  parameter int ADDRESS_BITS = 5,
  parameter int WIDTH = 46
) (
  input  logic clk,
  output logic done,
  output int   passed,
  output int   failed
);

  localparam int WORDS = 1 << ADDRESS_BITS;
  localparam int CONTROL_BITS = 2 * ADDRESS_BITS + 2;
  localparam int FUNCTIONAL_BITS = CONTROL_BITS + 2 * WIDTH;
  localparam int BIST_BITS = ADDRESS_BITS + 3;

  logic                       test_mode;
  logic                       bist_active;
  logic [FUNCTIONAL_BITS-1:0] functional;
  logic [BIST_BITS-1:0]       bist;
  logic [WIDTH-1:0]           rdata;

  // functional = {ren, raddr, wen, waddr, wdata, wmask}, bist = {read, write, addr, wbit}
  logic                    ren;
  logic [ADDRESS_BITS-1:0] raddr;
  logic                    wen;
  logic [ADDRESS_BITS-1:0] waddr;
  logic [WIDTH-1:0]        wdata;
  logic [WIDTH-1:0]        wmask;
  logic                    bist_read;
  logic                    bist_write;
  logic [ADDRESS_BITS-1:0] bist_addr;
  logic                    bist_wbit;

  assign {ren, raddr, wen, waddr, wdata, wmask} = functional;
  assign {bist_read, bist_write, bist_addr, bist_wbit} = bist;

  if (WIDTH == 46) begin : g_wrapper
    mem_rf_32x46 u_wrapper (
      .clk (clk), .test_mode (test_mode),
      .ren (ren), .raddr (raddr), .rdata (rdata),
      .wen (wen), .waddr (waddr), .wdata (wdata), .wmask (wmask),
      .bist_active (bist_active), .bist_read (bist_read), .bist_write (bist_write),
      .bist_addr (bist_addr), .bist_wbit (bist_wbit)
    );
  end else begin : g_wrapper
    mem_rf_64x64 u_wrapper (
      .clk (clk), .test_mode (test_mode),
      .ren (ren), .raddr (raddr), .rdata (rdata),
      .wen (wen), .waddr (waddr), .wdata (wdata), .wmask (wmask),
      .bist_active (bist_active), .bist_read (bist_read), .bist_write (bist_write),
      .bist_addr (bist_addr), .bist_wbit (bist_wbit)
    );
  end

  // reference: contents, macro output and observation register
  logic [WIDTH-1:0] contents [WORDS];
  logic [WIDTH-1:0] macro_model;
  logic [WIDTH-1:0] observation_model;

  task automatic step();
    logic                    model_ren;
    logic [ADDRESS_BITS-1:0] model_raddr;
    logic                    model_wen;
    logic [ADDRESS_BITS-1:0] model_waddr;
    logic [WIDTH-1:0]        model_wdata;
    logic [WIDTH-1:0]        model_wmask;
    // let the unpacked inputs settle before the reference reads them
    #1;
    model_ren = bist_active ? bist_read : ren;
    model_raddr = bist_active ? bist_addr : raddr;
    model_wen = bist_active ? bist_write : wen;
    model_waddr = bist_active ? bist_addr : waddr;
    model_wdata = bist_active ? {WIDTH{bist_wbit}} : wdata;
    model_wmask = bist_active ? {WIDTH{1'b1}} : wmask;
    observation_model = model_wdata ^ model_wmask ^ WIDTH'({model_ren, model_raddr, model_wen, model_waddr});
    if (!bist_active && !ren) begin
      if (g_wrapper.u_wrapper.u_macro.ren_in === 1'b0) begin
        passed++;
      end else begin
        failed++;
        $error("%m: macro read enable %b with no read asked and BIST idle", g_wrapper.u_wrapper.u_macro.ren_in);
      end
    end
    if (model_ren) begin
      macro_model = contents[model_raddr];
    end
    if (model_wen) begin
      contents[model_waddr] = (contents[model_waddr] & ~model_wmask) | (model_wdata & model_wmask);
    end
    @(negedge clk);
    if (rdata === (test_mode ? observation_model : macro_model)) begin
      passed++;
    end else begin
      failed++;
      $error("%m: test_mode %b rdata %h, expected %h", test_mode, rdata, test_mode ? observation_model : macro_model);
    end
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    return WIDTH'({$urandom, $urandom, $urandom, $urandom});
  endfunction

  initial begin
    logic [WIDTH-1:0]        base;
    logic                    next_ren;
    logic [ADDRESS_BITS-1:0] next_raddr;
    logic                    next_wen;
    logic [ADDRESS_BITS-1:0] next_waddr;
    done = 1'b0;
    passed = 0;
    failed = 0;
    macro_model = 'x;
    test_mode = 1'b0;
    bist_active = 1'b0;
    functional = '0;
    bist = '0;
    @(negedge clk);

    // fill every word through the functional port
    for (int a = 0; a < WORDS; a++) begin
      functional = {1'b0, ADDRESS_BITS'(0), 1'b1, ADDRESS_BITS'(a), random_word(), {WIDTH{1'b1}}};
      step();
    end

    // random traffic across modes, with same-word reads and writes
    for (int i = 0; i < 1500; i++) begin
      test_mode = ($urandom % 3) == 0;
      bist_active = ($urandom % 3) == 0;
      next_ren = ($urandom % 5) < 3;
      next_raddr = ADDRESS_BITS'($urandom);
      next_wen = ($urandom % 5) < 3;
      next_waddr = (($urandom % 4) == 0) ? next_raddr : ADDRESS_BITS'($urandom);
      functional = {next_ren, next_raddr, next_wen, next_waddr, random_word(), (($urandom % 2) == 0) ? {WIDTH{1'b1}} : random_word()};
      bist = BIST_BITS'($urandom);
      step();
    end

    // every macro input reaches the observation register
    test_mode = 1'b1;
    for (int mode = 0; mode < 2; mode++) begin
      bist_active = (mode == 1);
      functional = '0;
      bist = '0;
      step();
      base = rdata;
      for (int j = 0; j < (bist_active ? BIST_BITS : FUNCTIONAL_BITS); j++) begin
        if (bist_active) begin
          bist = '0;
          bist[j] = 1'b1;
        end else begin
          functional = '0;
          functional[j] = 1'b1;
        end
        step();
        if (rdata === base) begin
          failed++;
          $error("%m: input bit %0d (bist_active %b) does not reach the observation register", j, bist_active);
        end
      end
    end

    done = 1'b1;
  end

endmodule
