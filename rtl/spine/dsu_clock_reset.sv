module dsu_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic axi_phase,
  input  logic tck,
  input  logic trst_n,
  output logic axi_clk,
  output logic core_rst_n,
  output logic axi_rst_n,
  output logic tap_rst_n
);

  logic core_synchronized;
  logic core_released;

  // axi clock
  // The gate passes the clk edge that follows each cycle with axi_phase high, and passes clk whole in test mode.
  // A gate is used, not a register, so the axi registers clock in the same simulation step as the core registers
  // and read their old values, as the cells do; a register's output lags by a step and races.
  cell_clock_gate u_axi_clk_gate (
    .clk         (clk),
    .enable      (axi_phase),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  // core and axi reset
  // a third register after the synchronizer releases the core on the third clk edge after rst_n rises
  cell_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_synchronized)
  );

  cell_retime u_core_reset_release (
    .clk (clk),
    .d   (core_synchronized),
    .q   (core_released)
  );

  // test-mode bypass
  // Built as an OR on each side and an AND, with the two sides kept, so that test_mode low closes the
  // raw reset's side. A mux maps to a cell with a consensus term that reads rst_n whatever test_mode
  // is, which leaves the raw reset a path into every synchronous reset in functional use.
  (* keep *) logic rst_in_test;
  (* keep *) logic released_in_use;

  assign rst_in_test = rst_n | ~test_mode;
  assign released_in_use = core_released | test_mode;
  assign core_rst_n = rst_in_test & released_in_use;
  assign axi_rst_n = core_rst_n;

  // tap reset
  // One flop only, so the tap leaves Test-Logic-Reset on the second tck edge after trst_n rises. Its output has a
  // whole tck period to settle before the tap samples it, and every tap register sees the same edge.
  cell_retime u_tap_reset_retime (
    .clk (tck),
    .d   (trst_n),
    .q   (tap_rst_n)
  );

endmodule
