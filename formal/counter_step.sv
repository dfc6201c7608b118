module counter_step (
  input logic       clk,
  input logic       rst_n,
  input logic       clear_toggle,
  input logic [7:0] events
);

  localparam logic [31:0] MAXIMUM = 32'hFFFF_FFFF;

  logic [255:0] counts;

  dsu_event_counters dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear_toggle (clear_toggle),
    .events       (events),
    .counts       (counts)
  );

  // the previous cycle
  // started is the only register with an initial value, so every other register of the
  // design starts anywhere
  logic         started = 1'b0;
  logic         running;
  logic         toggle_seen;
  logic         cleared;
  logic [7:0]   counted;
  logic [255:0] counts_previous;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    running <= rst_n;
    toggle_seen <= rst_n && clear_toggle;
    cleared <= clear_toggle ^ toggle_seen;
    counted <= events;
    counts_previous <= counts;
  end

  // the clear request as the port defines it, one per change of level
  always_comb begin
    if (!started) begin
      assume (toggle_seen == dut.clear_seen);
    end
    toggle: assert (toggle_seen == dut.clear_seen);
  end

  for (genvar index = 0; index < 8; index++) begin : counter
    logic [31:0] count;
    logic [31:0] previous;
    logic [31:0] expected;
    logic        consistent;

    assign count = counts[32 * index +: 32];
    assign previous = counts_previous[32 * index +: 32];
    assign consistent = dut.low_full[index] == (dut.low[index] == 16'hFFFF)
                        && dut.saturated[index] == (count == MAXIMUM);

    always_comb begin
      if (cleared) begin
        expected = 32'd0;
      end else if (counted[index] && previous != MAXIMUM) begin
        expected = previous + 32'd1;
      end else begin
        expected = previous;
      end
    end

    always_comb begin
      if (!started) begin
        assume (consistent);
      end
      invariant: assert (consistent);
      if (started && !running) begin
        reset: assert (count == 32'd0);
      end
      if (started && running) begin
        // one more means one more as an integer, so 0xFFFF_FFFF to 0 is no step of one
        step: assert (count == previous || (cleared && count == 32'd0)
                      || (counted[index] && {1'b0, count} == {1'b0, previous} + 33'd1));
        bounded: assert (previous != MAXIMUM || count == MAXIMUM || count == 32'd0);
        held: assert (previous != MAXIMUM || cleared || count == MAXIMUM);
        exact: assert (count == expected);
      end
    end
  end

endmodule
