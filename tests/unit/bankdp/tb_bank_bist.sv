module tb_bank_bist;

  localparam int OPERATIONS = 640;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic [255:0] noise;

  // two banks, so that a fault is seen to stay in its own bank
  logic       busy [2];
  logic [4:0] fail [2];
  logic       active [2];
  logic [5:0] addr [2];
  logic       read [2];
  logic       write [2];
  logic       wbit [2];
  logic [4:0] select [2];

  bankdp_bist_harness u_bank2 (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .noise  (noise),
    .busy   (busy[0]),
    .fail   (fail[0]),
    .active (active[0]),
    .addr   (addr[0]),
    .read   (read[0]),
    .write  (write[0]),
    .wbit   (wbit[0]),
    .select (select[0])
  );

  bankdp_bist_harness u_bank5 (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .noise  (noise),
    .busy   (busy[1]),
    .fail   (fail[1]),
    .active (active[1]),
    .addr   (addr[1]),
    .read   (read[1]),
    .write  (write[1]),
    .wbit   (wbit[1]),
    .select (select[1])
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  always @(negedge clk) begin
    noise <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // march c- written out: {read, write, value, addr} for each cycle
  logic [8:0] march [OPERATIONS];

  function automatic logic [8:0] operation(bit is_read, bit value, logic [5:0] address);
    return {is_read, !is_read, value, address};
  endfunction

  int count;

  function automatic void add_operation(logic [8:0] entry);
    march[count] = entry;
    count++;
  endfunction

  initial begin
    count = 0;
    for (int a = 0; a < 64; a++) add_operation(operation(0, 0, 6'(a)));
    for (int a = 0; a < 64; a++) begin
      add_operation(operation(1, 0, 6'(a)));
      add_operation(operation(0, 1, 6'(a)));
    end
    for (int a = 0; a < 64; a++) begin
      add_operation(operation(1, 1, 6'(a)));
      add_operation(operation(0, 0, 6'(a)));
    end
    for (int a = 63; a >= 0; a--) begin
      add_operation(operation(1, 0, 6'(a)));
      add_operation(operation(0, 1, 6'(a)));
    end
    for (int a = 63; a >= 0; a--) begin
      add_operation(operation(1, 1, 6'(a)));
      add_operation(operation(0, 0, 6'(a)));
    end
    for (int a = 0; a < 64; a++) add_operation(operation(1, 0, 6'(a)));
  end

  int passed;
  int failed;
  logic [4:0] expected_fail [2];

  task automatic expect_that(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  task automatic check_idle(string when);
    for (int b = 0; b < 2; b++) begin
      expect_that(busy[b] === 1'b0 && active[b] === 1'b0 && read[b] === 1'b0 && write[b] === 1'b0,
                  $sformatf("bank %0d not idle %s: busy %b active %b read %b write %b", b, when, busy[b], active[b], read[b], write[b]));
    end
  endtask

  // one march; abort_at >= 0 pulls rst_n low in that operation's cycle
  task automatic run_march(int abort_at, int extra_start_at);
    bit ok;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    for (int b = 0; b < 2; b++) begin
      expect_that(fail[b] === 5'd0, $sformatf("bank %0d: fail %b not cleared at start", b, fail[b]));
    end
    for (int i = 0; i < OPERATIONS; i++) begin
      for (int b = 0; b < 2; b++) begin
        // the value is the written background, or for a read the one expected back
        ok = busy[b] === 1'b1 && active[b] === 1'b1 && {read[b], write[b], addr[b]} === {march[i][8:7], march[i][5:0]}
             && select[b] === {3'b111, {2{march[i][5] == 1'b0}}} && (march[i][8] || wbit[b] === march[i][6]);
        if (!ok) begin
          failed++;
          $error("bank %0d operation %0d: busy %b active %b read %b write %b wbit %b addr %0d select %b, expected %h",
                 b, i, busy[b], active[b], read[b], write[b], wbit[b], addr[b], select[b], march[i]);
        end
      end
      start = (i == extra_start_at);
      rst_n = (i != abort_at);
      @(negedge clk);
      start = 1'b0;
      if (!rst_n) begin
        rst_n = 1'b1;
        check_idle("after rst_n");
        for (int b = 0; b < 2; b++) begin
          expect_that(fail[b] === 5'd0, $sformatf("bank %0d: fail %b after rst_n", b, fail[b]));
        end
        return;
      end
    end
    passed++;

    // last compare
    for (int b = 0; b < 2; b++) begin
      expect_that(busy[b] === 1'b1 && active[b] === 1'b1 && read[b] === 1'b0 && write[b] === 1'b0,
                  $sformatf("bank %0d: busy %b active %b in the last compare", b, busy[b], active[b]));
    end
    @(negedge clk);
    check_idle("after the march");
    for (int b = 0; b < 2; b++) begin
      expect_that(fail[b] === expected_fail[b], $sformatf("bank %0d: fail %b, expected %b", b, fail[b], expected_fail[b]));
    end
  endtask

  initial begin
    string memory_name;
    int bank;
    logic [2:0] memory_index;

    // expected result from the same plusargs that the macro models read
    expected_fail[0] = 5'd0;
    expected_fail[1] = 5'd0;
    if ($value$plusargs("stuck_memory=%s", memory_name)) begin
      case (memory_name)
        "res_tag": memory_index = 0;
        "smp_tag": memory_index = 1;
        "desc": memory_index = 2;
        "smp_lo": memory_index = 3;
        "smp_hi": memory_index = 4;
        default: $fatal(1, "unknown memory %s", memory_name);
      endcase
      if (!$value$plusargs("stuck_bank=%d", bank)) begin
        bank = -1;
      end
      if (bank == 2 || bank < 0) expected_fail[0][memory_index] = 1'b1;
      if (bank == 5 || bank < 0) expected_fail[1][memory_index] = 1'b1;
    end
    if ($test$plusargs("expect_clean")) begin
      expected_fail[0] = 5'd0;
      expected_fail[1] = 5'd0;
    end

    rst_n = 1'b0;
    start = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    check_idle("after reset");
    for (int b = 0; b < 2; b++) begin
      expect_that(fail[b] === 5'd0, $sformatf("bank %0d: fail %b after reset", b, fail[b]));
    end
    @(negedge clk);

    // full march with a second start in the middle, which must be ignored
    run_march(-1, 300);
    repeat (3) @(negedge clk);

    // abort, then a full march from the first cycle after reset
    run_march(100 + ($urandom % 500), -1);
    run_march(-1, -1);

    $display("bank_bist_seq: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bank_bist_seq failed");
    end
    $finish;
  end

endmodule
