module bankdp_ram_check (
  input  logic clk,
  output logic done,
  output int   passed,
  output int   failed
);

  localparam int WORDS = 64;
  localparam int WIDTH = 256;
  localparam int FUNCTIONAL_BITS = 8 + WIDTH;
  localparam int BIST_BITS = 9;

  logic                       test_mode;
  logic                       bist_active;
  logic [FUNCTIONAL_BITS-1:0] functional;
  logic [BIST_BITS-1:0]       bist;
  logic [WIDTH-1:0]           rdata;

  // functional = {ce, we, addr, wdata}, bist = {read, write, addr, wbit}
  logic             ce;
  logic             we;
  logic [5:0]       addr;
  logic [WIDTH-1:0] wdata;
  logic             bist_read;
  logic             bist_write;
  logic [5:0]       bist_addr;
  logic             bist_wbit;

  assign {ce, we, addr, wdata} = functional;
  assign {bist_read, bist_write, bist_addr, bist_wbit} = bist;

  mem_ram_64x256 u_wrapper (
    .clk (clk), .test_mode (test_mode),
    .ce (ce), .we (we), .addr (addr), .wdata (wdata), .rdata (rdata),
    .bist_active (bist_active), .bist_read (bist_read), .bist_write (bist_write),
    .bist_addr (bist_addr), .bist_wbit (bist_wbit)
  );

  // reference: contents, macro output and observation register
  logic [WIDTH-1:0] contents [WORDS];
  logic [WIDTH-1:0] macro_model;
  logic [WIDTH-1:0] observation_model;

  task automatic step();
    logic             model_ce;
    logic             model_we;
    logic [5:0]       model_addr;
    logic [WIDTH-1:0] model_wdata;
    // let the unpacked inputs settle before the reference reads them
    #1;
    model_ce = bist_active ? (bist_read || bist_write) : ce;
    model_we = bist_active ? bist_write : we;
    model_addr = bist_active ? bist_addr : addr;
    model_wdata = bist_active ? {WIDTH{bist_wbit}} : wdata;
    observation_model = model_wdata ^ WIDTH'({model_ce, model_we, model_addr});
    if (!bist_active && !(ce && !we)) begin
      if (u_wrapper.u_macro.ce_in === 1'b0 || u_wrapper.u_macro.we_in === 1'b1) begin
        passed++;
      end else begin
        failed++;
        $error("%m: macro read enable (ce %b, we %b) with no read asked and BIST idle",
               u_wrapper.u_macro.ce_in, u_wrapper.u_macro.we_in);
      end
    end
    if (model_ce && model_we) begin
      contents[model_addr] = model_wdata;
    end else if (model_ce) begin
      macro_model = contents[model_addr];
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
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  initial begin
    logic [WIDTH-1:0] base;
    done = 1'b0;
    passed = 0;
    failed = 0;
    macro_model = 'x;
    test_mode = 1'b0;
    bist_active = 1'b0;
    functional = '0;
    bist = '0;
    @(negedge clk);

    // fill every word
    for (int a = 0; a < WORDS; a++) begin
      functional = {1'b1, 1'b1, 6'(a), random_word()};
      step();
    end

    // random traffic across modes; a write leaves the read output alone
    for (int i = 0; i < 1500; i++) begin
      test_mode = ($urandom % 3) == 0;
      bist_active = ($urandom % 3) == 0;
      functional = {($urandom % 5) < 4, ($urandom % 2) == 0, 6'($urandom), random_word()};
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
