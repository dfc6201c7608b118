`timescale 1ns / 1ps

module tb_counters;

  localparam logic [31:0] MAXIMUM = 32'hFFFF_FFFF;
  localparam int PRINT_LIMIT = 40;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clear_toggle = 1'b0;
  logic [7:0]   events = 8'd0;
  logic [255:0] counts;

  int seed = 1;
  int errors = 0;
  int compared = 0;
  int cycle = 0;

  always #0.625 clk = ~clk;

  dsu_event_counters dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear_toggle (clear_toggle),
    .events       (events),
    .counts       (counts)
  );

  // model
  // expected is the count that the next edge must leave, and previous, counted, cleared
  // and was_reset describe the edge that led to it. origin and age tell how the count
  // came to its value and how many edges it has held it since, for the error messages.
  logic [31:0] expected [8];
  logic [31:0] previous [8];
  string       origin [8];
  string       previous_origin [8];
  int          age [8];
  int          previous_age [8];
  logic [7:0]  counted;
  logic        toggle_seen;
  logic        cleared;
  logic        was_reset;
  bit          checking;

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $error("cycle %0d: %s", cycle, message);
    end else if (errors == PRINT_LIMIT + 1) begin
      $display("further errors are counted but not printed");
    end
  endfunction

  function automatic string since(int index);
    int cycles;
    cycles = previous_age[index] + 1;
    return $sformatf("%0d cycle%s after %s", cycles, cycles == 1 ? "" : "s", previous_origin[index]);
  endfunction

  function automatic void mismatch(int index, logic [31:0] value);
    logic [31:0] last;
    last = previous[index];
    if ($isunknown(value)) begin
      fail($sformatf("counter %0d unknown: 0x%h", index, value));
    end else if (was_reset) begin
      fail($sformatf("counter %0d reads 0x%h after reset", index, value));
    end else if (cleared && counted[index] && value == 32'd1) begin
      fail($sformatf("counter %0d counted the event of its clear cycle, from 0x%h", index, last));
    end else if (cleared) begin
      fail($sformatf("counter %0d not cleared from 0x%h: reads 0x%h", index, last, value));
    end else if (last == MAXIMUM && counted[index]) begin
      fail($sformatf("counter %0d wrapped from 0x%h to 0x%h, %s", index, last, value, since(index)));
    end else if (last == MAXIMUM) begin
      fail($sformatf("counter %0d left 0x%h without an event: reads 0x%h", index, last, value));
    end else if (counted[index] && value == last) begin
      fail($sformatf("counter %0d missed an event at 0x%h, %s", index, last, since(index)));
    end else if (!counted[index] && value == last + 32'd1) begin
      fail($sformatf("counter %0d counted without an event at 0x%h", index, last));
    end else begin
      fail($sformatf("counter %0d went from 0x%h to 0x%h, expected 0x%h (event %b)", index, last, value,
                     expected[index], counted[index]));
    end
  endfunction

  // every edge: compare all eight counters, then step the model
  // after a mismatch the model takes the counter's value, so that each later report
  // is about one step of its own
  function automatic void adopt(int index, logic [31:0] value);
    if (value == previous[index]) begin
      origin[index] = previous_origin[index];
      age[index] = previous_age[index] + 1;
    end else begin
      origin[index] = was_reset ? "reset" : cleared ? "a clear" : "an event";
      age[index] = 0;
    end
    expected[index] = value;
  endfunction

  always @(posedge clk) begin
    logic request;
    cycle++;
    if (checking) begin
      for (int index = 0; index < 8; index++) begin
        logic [31:0] value;
        value = counts[32 * index +: 32];
        compared++;
        if (value !== expected[index]) begin
          mismatch(index, value);
          if (!$isunknown(value)) begin
            adopt(index, value);
          end
        end
      end
    end
    request = clear_toggle ^ toggle_seen;
    for (int index = 0; index < 8; index++) begin
      previous[index] = expected[index];
      previous_origin[index] = origin[index];
      previous_age[index] = age[index];
      age[index]++;
      if (!rst_n || request) begin
        expected[index] = 32'd0;
        origin[index] = rst_n ? "a clear" : "reset";
        age[index] = 0;
      end else if (events[index] && expected[index] != MAXIMUM) begin
        expected[index] = expected[index] + 32'd1;
        origin[index] = "an event";
        age[index] = 0;
      end
    end
    counted = events;
    cleared = rst_n && request;
    was_reset = !rst_n;
    toggle_seen = rst_n && clear_toggle;
    if (!rst_n) begin
      checking = 1'b1;
    end
  end

  // stimulus
  // inputs and presets change after the falling edge only

  // a preset writes the counter's registers as the design keeps them
  task automatic preset(int index, logic [31:0] value);
    dut.low[index] = value[15:0];
    dut.high[index] = value[31:16];
    dut.low_full[index] = value[15:0] == 16'hFFFF;
    dut.saturated[index] = value == MAXIMUM;
    expected[index] = value;
    origin[index] = "a preset";
    age[index] = 0;
  endtask

  task automatic preset_all(logic [31:0] value);
    for (int index = 0; index < 8; index++) begin
      preset(index, value);
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic request_clear();
    clear_toggle = ~clear_toggle;
  endtask

  // the register side resets its toggle with the counters
  // events stay held into the first cycle after reset, which must count them
  task automatic reset_counters(int cycles, logic [7:0] held);
    rst_n = 1'b0;
    clear_toggle = 1'b0;
    events = held;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // events of counter k follow pattern (bit 0 first), delayed by k * stagger cycles
  task automatic play(logic [31:0] pattern, int length, int stagger);
    for (int step = 0; step < length + 7 * stagger; step++) begin
      for (int index = 0; index < 8; index++) begin
        int position;
        position = step - index * stagger;
        events[index] = position >= 0 && position < length && pattern[position];
      end
      wait_cycles(1);
    end
    events = 8'd0;
    wait_cycles(2);
  endtask

  // Each counter is taken across the corner once with its own preset and the same
  // events, and once with the same preset and events of its own. Either way every
  // counter crosses at another cycle, so a carry or a saturation that lands in the
  // wrong counter is seen.
  task automatic pass_corner(logic [31:0] corner);
    for (int index = 0; index < 8; index++) begin
      preset(index, corner - 32'd1 - 32'(index));
    end
    play(32'hFFF, 12, 0);
    preset_all(corner - 32'd1);
    play(32'b11, 2, 3);
    preset_all(corner - 32'd1);
    play(32'b10101, 5, 2);
    preset_all(corner - 32'd2);
    play(32'b1001001, 7, 1);
  endtask

  // corners for the random run
  function automatic logic [31:0] random_value();
    logic [31:0] corners [8] = '{32'h0000_0000, 32'h0000_FFFF, 32'h0001_FFFF, 32'hFFFE_FFFF,
                                 32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'hFFFF_0000, 32'h1234_FFFF};
    logic [31:0] value;
    if ($urandom_range(3) == 0) begin
      value = MAXIMUM ^ (32'd1 << $urandom_range(31));
    end else begin
      value = corners[$urandom_range(7)];
    end
    return value - 32'($urandom_range(6)) + 32'($urandom_range(2));
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    @(negedge clk);
    reset_counters(3, 8'h00);

    // counting from zero, clears with and without events
    play(32'hDEAD_BEEF, 32, 1);
    request_clear();
    wait_cycles(3);
    events = 8'hFF;
    wait_cycles(5);
    request_clear();
    wait_cycles(4);
    request_clear();
    wait_cycles(1);
    request_clear();
    wait_cycles(1);
    events = 8'h00;
    wait_cycles(2);

    // a long stream of events at the maximum
    for (int index = 0; index < 8; index++) begin
      preset(index, 32'hFFFF_FFFD - 32'(index));
    end
    events = 8'hFF;
    wait_cycles(1000);
    events = 8'h00;
    wait_cycles(3);

    // clear from the maximum without an event, with one in the clear cycle, and with
    // events held through it
    preset_all(MAXIMUM);
    wait_cycles(2);
    request_clear();
    wait_cycles(3);
    preset_all(MAXIMUM);
    events = 8'hFF;
    wait_cycles(1);
    request_clear();
    wait_cycles(1);
    events = 8'h00;
    wait_cycles(3);
    preset_all(MAXIMUM);
    events = 8'hFF;
    wait_cycles(4);
    request_clear();
    wait_cycles(6);
    events = 8'h00;
    wait_cycles(2);

    // even counters at the maximum and odd ones at the carry, then a clear with events
    // on alternate counters
    for (int index = 0; index < 8; index++) begin
      preset(index, index % 2 == 0 ? MAXIMUM : 32'h0000_FFFF);
    end
    events = 8'hFF;
    wait_cycles(2);
    events = 8'b0110_0110;
    request_clear();
    wait_cycles(1);
    events = 8'h00;
    wait_cycles(3);

    // two events from 0xFFFF_FFFE, back to back and one cycle apart
    preset_all(32'hFFFF_FFFE);
    play(32'b11, 2, 3);
    preset_all(32'hFFFF_FFFE);
    play(32'b101, 3, 4);
    preset_all(32'hFFFF_FFFE);
    play(32'b1001, 4, 1);

    // reset from the maximum, with events held through it and after it
    preset_all(MAXIMUM);
    events = 8'hFF;
    wait_cycles(1);
    reset_counters(2, 8'hFF);
    wait_cycles(2);
    events = 8'h00;
    wait_cycles(2);

    // the split of the halves, the carry into the high half and saturation, then every
    // value one bit short of the maximum
    pass_corner(32'h0000_FFFF);
    pass_corner(32'h0001_FFFF);
    pass_corner(32'hFFFE_FFFF);
    pass_corner(32'hFFFF_0000);
    pass_corner(MAXIMUM);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      pass_corner(MAXIMUM ^ (32'd1 << bit_index));
    end

    // random events, clears, presets near the corners and resets
    for (int block = 0; block < 100; block++) begin
      int density;
      density = $urandom_range(4) * 25;
      for (int step = 0; step < 200; step++) begin
        for (int index = 0; index < 8; index++) begin
          events[index] = $urandom_range(99) < density;
        end
        if ($urandom_range(99) < 2) begin
          request_clear();
        end
        if ($urandom_range(99) < 5) begin
          preset($urandom_range(7), random_value());
        end
        if ($urandom_range(999) == 0) begin
          reset_counters($urandom_range(2, 1), 8'($urandom));
        end
        wait_cycles(1);
      end
    end
    events = 8'h00;
    wait_cycles(3);

    if (compared == 0) begin
      fail("no counter was compared");
    end
    if (errors == 0) begin
      $display("counter unit bench: all checks passed (%0d comparisons in %0d cycles, seed %0d)", compared, cycle, seed);
    end else begin
      $error("counter unit bench: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("counter unit bench timed out");
    $finish;
  end

endmodule
