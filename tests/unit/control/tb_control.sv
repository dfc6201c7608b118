`timescale 1ns / 1ps

module tb_control;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] RESOURCE_BASE_LO = 12'h010;
  localparam logic [11:0] RESOURCE_BASE_HI = 12'h014;
  localparam logic [11:0] SAMPLER_BASE_LO = 12'h018;
  localparam logic [11:0] SAMPLER_BASE_HI = 12'h01C;
  localparam logic [11:0] ACTIVE_RESOURCE_LO = 12'h020;
  localparam logic [11:0] ACTIVE_RESOURCE_HI = 12'h024;
  localparam logic [11:0] ACTIVE_SAMPLER_LO = 12'h028;
  localparam logic [11:0] ACTIVE_SAMPLER_HI = 12'h02C;
  localparam logic [11:0] BIST_FAIL_LO = 12'h030;
  localparam logic [11:0] BIST_FAIL_HI = 12'h034;
  localparam logic [11:0] HALFWAVE_COUNT = 12'h040;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_RUN_BIST = 4'b0010;
  localparam logic [3:0]  IR_BIST_RESULT = 4'b0011;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        axi_phase = 1'b0;
  logic        core_rst_n;
  logic        ports_enable;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = 12'd0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = 32'd0;
  logic [3:0]  axi_wstrb = 4'd0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = 12'd0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b0;
  logic        tdo;
  logic        input_open;
  logic        spine_idle;
  logic [7:0]  bank_idle;
  logic        bank_inv_clear;
  logic [47:0] resource_base;
  logic [47:0] sampler_base;
  logic        bank_bist_start;
  logic [7:0]  bank_bist_busy;
  logic [39:0] bank_bist_fail;
  logic [7:0]  events = 8'd0;

  int passed = 0;
  int failed = 0;

  always #0.625 clk = ~clk;

  // the master's clock rises at every clk edge that follows a cycle with axi_phase high
  always @(negedge clk) begin
    axi_phase <= ~axi_phase;
  end

  dsu_control dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .axi_phase           (axi_phase),
    .core_rst_n          (core_rst_n),
    .ports_enable        (ports_enable),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .tck                 (tck),
    .tms                 (tms),
    .tdi                 (tdi),
    .trst_n              (trst_n),
    .tdo                 (tdo),
    .input_open          (input_open),
    .spine_idle          (spine_idle),
    .bank_idle           (bank_idle),
    .bank_inv_clear      (bank_inv_clear),
    .resource_base       (resource_base),
    .sampler_base        (sampler_base),
    .bank_bist_start     (bank_bist_start),
    .bank_bist_busy      (bank_bist_busy),
    .bank_bist_fail      (bank_bist_fail),
    .event_halfwave      (events[0]),
    .event_partition     (events[1]),
    .event_record        (events[2]),
    .event_resource_miss (events[3]),
    .event_sampler_miss  (events[4]),
    .event_fill          (events[5]),
    .event_fill_drop     (events[6]),
    .event_stall         (events[7])
  );

  task automatic check(input logic condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // spine model
  // a half-wave is taken whenever one is offered and the gate is open, and keeps the
  // spine busy for flight_cycles; ready_lag 1 models an input stage that registers the
  // gate, idle_lag 1 a registered idle flag
  logic offer = 1'b0;
  int   ready_lag = 0;
  int   idle_lag = 0;
  int   flight_cycles = 9;
  logic hold_spine = 1'b0;
  logic [7:0] hold_bank = 8'd0;
  logic input_open_last;
  logic model_ready;
  logic accepted;
  int   in_flight;
  int   accepted_count;
  logic spine_idle_now;
  logic spine_idle_last;

  assign model_ready = (ready_lag != 0 ? input_open_last : input_open) & ports_enable;
  assign accepted = offer & model_ready;
  assign spine_idle_now = in_flight == 0 && !hold_spine;
  assign spine_idle = idle_lag != 0 ? spine_idle_last : spine_idle_now;
  assign bank_idle = ~hold_bank;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      in_flight <= 0;
      input_open_last <= 1'b1;
      spine_idle_last <= 1'b1;
    end else begin
      input_open_last <= input_open;
      spine_idle_last <= spine_idle_now;
      if (accepted) begin
        in_flight <= flight_cycles;
      end else if (in_flight > 0) begin
        in_flight <= in_flight - 1;
      end
    end
  end

  // a take right before the gate closes is what the drain must catch
  logic taken_last = 1'b0;
  int   closing_takes = 0;

  always @(posedge clk) begin
    if (accepted) begin
      accepted_count <= accepted_count + 1;
    end
    taken_last <= accepted;
    if (taken_last && !input_open) begin
      closing_takes <= closing_takes + 1;
    end
  end

  // bank model
  // each bank raises busy some cycles after the start and keeps it for its own length;
  // fail bits are cleared at the start and set halfway through
  // bank 7 rises only after every other bank has finished
  int         bank_delay [8] = '{1, 2, 1, 3, 1, 2, 1, 700};
  int         bank_length [8] = '{640, 648, 656, 664, 672, 680, 688, 20};
  logic [39:0] fail_pattern = 40'd0;
  int         bank_timer [8];
  int         bist_starts = 0;
  int         clears = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!core_rst_n) begin
        bank_timer[bank] <= 0;
        bank_bist_busy[bank] <= 1'b0;
        bank_bist_fail[5 * bank +: 5] <= 5'd0;
      end else if (bank_bist_start) begin
        bank_timer[bank] <= bank_delay[bank] + bank_length[bank];
        bank_bist_fail[5 * bank +: 5] <= 5'd0;
      end else if (bank_timer[bank] > 0) begin
        bank_timer[bank] <= bank_timer[bank] - 1;
        bank_bist_busy[bank] <= (bank_timer[bank] <= bank_length[bank]) && (bank_timer[bank] > 1);
        if (bank_timer[bank] == bank_length[bank] / 2) begin
          bank_bist_fail[5 * bank +: 5] <= fail_pattern[5 * bank +: 5];
        end
      end else begin
        bank_bist_busy[bank] <= 1'b0;
      end
    end
  end

  // invariants
  // nothing may be cleared, started or rebased while the model holds work, and the
  // gate stays shut from a bist start until the banks are done
  logic        march_running;
  logic [47:0] resource_base_last;
  logic        expect_closed = 1'b0;

  always_comb begin
    march_running = bank_bist_busy != 8'd0;
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_timer[bank] > 0) begin
        march_running = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    resource_base_last <= resource_base;
    if (core_rst_n) begin
      if (bank_inv_clear) begin
        clears <= clears + 1;
        check(in_flight == 0 && !hold_spine && hold_bank == 8'd0, "invalidate clear with work in flight");
        check(!march_running, "invalidate clear while a march runs");
      end
      if (bank_bist_start) begin
        bist_starts <= bist_starts + 1;
        check(in_flight == 0 && !hold_spine && hold_bank == 8'd0, "bist start with work in flight");
      end
      if (resource_base != resource_base_last) begin
        check(in_flight == 0, "active base changed with work in flight");
      end
      if (march_running) begin
        check(!input_open, "input open while a march runs");
        check(!accepted, "half-wave taken while a march runs");
      end
      if (expect_closed) begin
        check(!input_open, "input opened between invalidate and bist");
      end
    end
  end

  // register interface master
  task automatic master_edge();
    @(posedge clk);
    while (!axi_phase) begin
      @(posedge clk);
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int response_delay, output logic [1:0] response);
    fork
      begin
        if (order == 2) begin
          master_edge();
          master_edge();
        end
        #0.1;
        axi_awvalid = 1'b1;
        axi_awaddr = address;
        do begin
          master_edge();
        end while (!axi_awready);
        #0.1;
        axi_awvalid = 1'b0;
      end
      begin
        if (order == 1) begin
          master_edge();
          master_edge();
        end
        #0.1;
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobe;
        do begin
          master_edge();
        end while (!axi_wready);
        #0.1;
        axi_wvalid = 1'b0;
      end
    join
    do begin
      master_edge();
    end while (!axi_bvalid);
    repeat (response_delay) begin
      master_edge();
      check(axi_bvalid, "write response dropped before it was taken");
      check(!axi_awready && !axi_wready, "second write taken while a response waits");
    end
    #0.1;
    axi_bready = 1'b1;
    master_edge();
    response = axi_bresp;
    #0.1;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      master_edge();
    end while (!axi_arready);
    #0.1;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do begin
      master_edge();
    end while (!axi_rvalid);
    data = axi_rdata;
    response = axi_rresp;
    #0.1;
    axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string message);
    logic [1:0] response;
    axi_write(address, data, strobe, 0, 0, response);
    check(response === expected, $sformatf("%s: write 0x%03h response %0d", message, address, response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response,
                             input string message);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(data === expected && response === expected_response,
          $sformatf("%s: read 0x%03h gave 0x%08h/%0d, expected 0x%08h/%0d", message, address, data, response, expected, expected_response));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit, input string message);
    logic [31:0] data;
    int          tries;
    tries = 0;
    read_value(STATUS, data);
    while (data[bit_index] !== value && tries < limit) begin
      read_value(STATUS, data);
      tries++;
    end
    check(data[bit_index] === value, message);
  endtask

  // test access port master
  task automatic tap_tick(input logic mode_select, input logic data_in, output logic data_out);
    tms = mode_select;
    tdi = data_in;
    #20;
    data_out = tdo;
    tck = 1'b1;
    #20;
    tck = 1'b0;
  endtask

  task automatic tap_ticks(input logic mode_select, input int count);
    logic ignored;
    repeat (count) begin
      tap_tick(mode_select, 1'b0, ignored);
    end
  endtask

  task automatic tap_trst();
    trst_n = 1'b0;
    tap_ticks(1'b0, 4);
    trst_n = 1'b1;
    tap_ticks(1'b0, 3);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_ticks(1'b1, 2);
    tap_ticks(1'b0, 2);
    for (int index = 0; index < 4; index++) begin
      tap_tick(index == 3, code[index], bit_out);
      captured[index] = bit_out;
    end
    tap_ticks(1'b1, 1);
    tap_ticks(1'b0, 1);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = 64'd0;
    tap_ticks(1'b1, 1);
    tap_ticks(1'b0, 2);
    for (int index = 0; index < length; index++) begin
      tap_tick(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    tap_ticks(1'b1, 1);
    tap_ticks(1'b0, 1);
  endtask

  task automatic tap_load(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    check(captured === 4'b0001, $sformatf("instruction register captured %b", captured));
  endtask

  task automatic read_result_through_tap(output logic [40:0] result);
    logic [63:0] data_out;
    tap_load(IR_BIST_RESULT);
    tap_dr(41, 64'd0, data_out);
    result = data_out[40:0];
  endtask

  // resets
  task automatic apply_reset(input logic release_phase);
    #0.1;
    rst_n = 1'b0;
    #0.05;
    check(!axi_awready && !axi_wready && !axi_arready && !ports_enable, "ports still enabled as rst_n asserts");
    check(!axi_bvalid && !axi_rvalid, "response valid as rst_n asserts");
    repeat (6) @(posedge clk);
    while (axi_phase !== release_phase) begin
      @(posedge clk);
    end
    #0.1;
    rst_n = 1'b1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    check(!ports_enable, "core out of reset in the cycle that ends at the third edge");
    check(!axi_awready && !axi_wready && !axi_arready, "register interface ready in the cycle that ends at the third edge");
    @(posedge clk);
    #0.1;
    check(ports_enable && input_open, "core not out of reset in the cycle that ends at the fourth edge");
  endtask

  task automatic clear_models();
    offer = 1'b0;
    hold_spine = 1'b0;
    hold_bank = 8'd0;
    ready_lag = 0;
    idle_lag = 0;
    fail_pattern = 40'd0;
  endtask

  task automatic wait_input_open(input int limit, input string message);
    int cycles;
    cycles = 0;
    while (!input_open && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(input_open, message);
  endtask

  // tests
  task automatic test_reset_and_first_access();
    logic [1:0] response;
    logic [31:0] data;
    int          write_edge;
    int          read_edge;
    int          open_edge;
    for (int phase = 0; phase < 2; phase++) begin
      apply_reset(phase[0]);
      // write and read offered in the first cycle after reset, which ends at the fourth edge
      write_edge = 0;
      read_edge = 0;
      open_edge = 0;
      fork
        axi_write(RESOURCE_BASE_LO, 32'hFFFF_FFE0, 4'hF, 0, 0, response);
        axi_read(ID, data, response);
        for (int edge_number = 4; edge_number <= 12 && (write_edge == 0 || read_edge == 0); edge_number++) begin
          @(posedge clk);
          if (axi_phase && edge_number >= 6 && open_edge == 0) begin
            open_edge = edge_number;
          end
          if (axi_phase && axi_awvalid && axi_awready && write_edge == 0) begin
            write_edge = edge_number;
          end
          if (axi_phase && axi_arvalid && axi_arready && read_edge == 0) begin
            read_edge = edge_number;
          end
        end
      join
      // the first register-interface edge from the sixth on, which is the sixth or the seventh by the phase
      check(open_edge != 0 && write_edge == open_edge && read_edge == open_edge,
            $sformatf("first transfers after reset on edges %0d (write) and %0d (read), not on edge %0d",
                      write_edge, read_edge, open_edge));
      check(data === 32'h0D5B_0100, $sformatf("first read after reset gave 0x%08h", data));
      read_expect(RESOURCE_BASE_LO, 32'hFFFF_FFE0, OKAY, "first write after reset");
      read_expect(STATUS, 32'h0000_0010, OKAY, "status after reset");
    end
  endtask

  task automatic test_register_access();
    logic [47:0] resource_shadow;
    logic [47:0] sampler_shadow;
    logic [31:0] data;
    logic [31:0] mask;
    logic [1:0]  response;
    logic [11:0] read_only [12] = '{ID, STATUS, ACTIVE_RESOURCE_LO, ACTIVE_RESOURCE_HI, ACTIVE_SAMPLER_LO,
                                    ACTIVE_SAMPLER_HI, BIST_FAIL_LO, BIST_FAIL_HI, 12'h040, 12'h048, 12'h054, 12'h05C};
    logic [11:0] unmapped [8] = '{12'h00C, 12'h038, 12'h03C, 12'h060, 12'h07C, 12'h080, 12'h400, 12'hFFC};
    apply_reset(1'b0);
    resource_shadow = 48'd0;
    sampler_shadow = 48'd0;
    read_expect(ID, 32'h0D5B_0100, OKAY, "id");
    read_expect(12'h003, 32'h0D5B_0100, OKAY, "low address bits ignored");
    read_expect(COMMAND, 32'd0, OKAY, "command reads zero");

    // every strobe on every base register, with both orders of address and data
    for (int strobe = 0; strobe < 16; strobe++) begin
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      data = 32'hA5C3_9E71 ^ (32'h1111_1111 * strobe);
      axi_write(RESOURCE_BASE_LO, data, strobe[3:0], strobe % 3, strobe % 2, response);
      check(response === OKAY, "base write response");
      resource_shadow[31:5] = ((resource_shadow[31:0] & ~mask) | (data & mask)) >> 5;
      axi_write(RESOURCE_BASE_HI, ~data, strobe[3:0], (strobe + 1) % 3, 0, response);
      check(response === OKAY, "base write response");
      resource_shadow[47:32] = ((resource_shadow[47:32] & ~mask[15:0]) | (~data[15:0] & mask[15:0]));
      axi_write(SAMPLER_BASE_LO, data + 32'h77, strobe[3:0], (strobe + 2) % 3, 0, response);
      check(response === OKAY, "base write response");
      sampler_shadow[31:5] = ((sampler_shadow[31:0] & ~mask) | ((data + 32'h77) & mask)) >> 5;
      axi_write(SAMPLER_BASE_HI, data ^ 32'h0F0F_0F0F, strobe[3:0], strobe % 3, 0, response);
      check(response === OKAY, "base write response");
      sampler_shadow[47:32] = ((sampler_shadow[47:32] & ~mask[15:0]) | ((data[15:0] ^ 16'h0F0F) & mask[15:0]));
      read_expect(RESOURCE_BASE_LO, {resource_shadow[31:5], 5'd0}, OKAY, $sformatf("resource low, strobe %h", strobe));
      read_expect(RESOURCE_BASE_HI, {16'd0, resource_shadow[47:32]}, OKAY, $sformatf("resource high, strobe %h", strobe));
      read_expect(SAMPLER_BASE_LO, {sampler_shadow[31:5], 5'd0}, OKAY, $sformatf("sampler low, strobe %h", strobe));
      read_expect(SAMPLER_BASE_HI, {16'd0, sampler_shadow[47:32]}, OKAY, $sformatf("sampler high, strobe %h", strobe));
    end
    check(resource_base === 48'd0 && sampler_base === 48'd0, "active bases moved without an invalidate");
    read_expect(ACTIVE_RESOURCE_LO, 32'd0, OKAY, "active resource low");

    // read-only and unmapped addresses
    foreach (read_only[index]) begin
      write_expect(read_only[index], 32'hFFFF_FFFF, 4'hF, SLVERR, "read-only register");
    end
    read_expect(ID, 32'h0D5B_0100, OKAY, "id after a refused write");
    read_expect(STATUS, 32'h0000_0010, OKAY, "status after a refused write");
    read_expect(HALFWAVE_COUNT, 32'd0, OKAY, "counter after a refused write");
    foreach (unmapped[index]) begin
      write_expect(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped address");
      read_expect(unmapped[index], 32'd0, SLVERR, "unmapped address");
    end
    read_expect(RESOURCE_BASE_LO, {resource_shadow[31:5], 5'd0}, OKAY, "resource low after refused writes");
    read_expect(SAMPLER_BASE_HI, {16'd0, sampler_shadow[47:32]}, OKAY, "sampler high after refused writes");

    // a held read response, with a second read offered from the edge that took the first
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = ID;
    do begin
      master_edge();
    end while (!axi_arready);
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = STATUS;
    master_edge();
    check(!axi_rvalid && !axi_arready, "second read taken before the first response");
    repeat (4) begin
      master_edge();
      check(axi_rvalid && axi_rdata === 32'h0D5B_0100 && !axi_arready, "read response not held");
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    master_edge();
    #0.1;
    axi_rready = 1'b0;

    // a master that holds bready and rready high
    #0.1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    axi_awvalid = 1'b1;
    axi_awaddr = RESOURCE_BASE_HI;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h0000_1234;
    axi_wstrb = 4'hF;
    master_edge();
    check(axi_awready && axi_wready, "address and data not taken together");
    #0.1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    do begin
      master_edge();
    end while (!axi_bvalid);
    check(axi_bresp === OKAY, "response with bready held high");
    master_edge();
    check(!axi_bvalid, "response repeated with bready held high");
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = RESOURCE_BASE_HI;
    master_edge();
    check(axi_arready, "read address not taken");
    #0.1;
    axi_arvalid = 1'b0;
    master_edge();
    check(!axi_rvalid, "read response at the first edge after its address");
    master_edge();
    check(axi_rvalid && axi_rdata === 32'h0000_1234, "read with rready held high");
    master_edge();
    check(!axi_rvalid, "read data repeated with rready held high");
    #0.1;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic test_counters();
    logic [31:0] data;
    logic [31:0] last;
    apply_reset(1'b1);
    for (int index = 0; index < 8; index++) begin
      repeat (3 + 5 * index) begin
        @(posedge clk);
        #0.1;
        events[index] = 1'b1;
        @(posedge clk);
        #0.1;
        events[index] = 1'b0;
      end
    end
    repeat (4) @(posedge clk);
    for (int index = 0; index < 8; index++) begin
      read_expect(HALFWAVE_COUNT + 12'(4 * index), 32'(3 + 5 * index), OKAY, $sformatf("counter %0d", index));
    end
    write_expect(COMMAND, 32'h2, 4'h1, OKAY, "counter clear");
    repeat (2) @(posedge clk);
    for (int index = 0; index < 8; index++) begin
      read_expect(HALFWAVE_COUNT + 12'(4 * index), 32'd0, OKAY, $sformatf("counter %0d after clear", index));
    end
    events = 8'hFF;
    repeat (10) @(posedge clk);
    #0.1;
    events = 8'h00;
    write_expect(COMMAND, 32'h2, 4'h2, OKAY, "command without lane 0");
    write_expect(COMMAND, 32'h0, 4'h1, OKAY, "command of zero");
    repeat (4) @(posedge clk);
    read_value(HALFWAVE_COUNT + 12'h01C, data);
    check(data === 32'd10, $sformatf("counter cleared by a write without its bit, %0d", data));

    // through the carry out of the low half, read all the way, then one event at a time
    // across the carry
    write_expect(COMMAND, 32'h2, 4'h1, OKAY, "counter clear");
    repeat (2) @(posedge clk);
    last = 32'd0;
    #0.1;
    events[3] = 1'b1;
    do begin
      read_value(HALFWAVE_COUNT + 12'h00C, data);
      check(data >= last && data - last < 32'd16, $sformatf("miss counter went from %0d to %0d", last, data));
      last = data;
    end while (data < 32'd65000);
    @(posedge clk);
    #0.1;
    events[3] = 1'b0;
    read_value(HALFWAVE_COUNT + 12'h00C, last);
    #0.1;
    events[3] = 1'b1;
    repeat (32'h0000_FFFA - last) @(posedge clk);
    #0.1;
    events[3] = 1'b0;
    read_expect(HALFWAVE_COUNT + 12'h00C, 32'h0000_FFFA, OKAY, "miss counter below the carry");
    for (int step = 1; step <= 8; step++) begin
      @(posedge clk);
      #0.1;
      events[3] = 1'b1;
      @(posedge clk);
      #0.1;
      events[3] = 1'b0;
      read_expect(HALFWAVE_COUNT + 12'h00C, 32'h0000_FFFA + 32'(step), OKAY, "miss counter across the carry");
    end
  endtask

  // every event held for the given cycles, then dropped one per cycle from counter 7
  // down, which leaves counter k at cycles + 7 - k
  task automatic hold_events(input int cycles);
    @(posedge clk);
    #0.1;
    events = 8'hFF;
    repeat (cycles) @(posedge clk);
    for (int index = 7; index >= 0; index--) begin
      #0.1;
      events[index] = 1'b0;
      if (index > 0) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic pulse_events();
    @(posedge clk);
    #0.1;
    events = 8'hFF;
    @(posedge clk);
    #0.1;
    events = 8'h00;
  endtask

  task automatic read_counters(input logic [31:0] first, input string message);
    for (int index = 0; index < 8; index++) begin
      read_expect(HALFWAVE_COUNT + 12'(4 * index), first - 32'(index), OKAY, $sformatf("counter %0d %s", index, message));
    end
  endtask

  task automatic test_counter_carries();
    apply_reset(1'b1);

    // single events across the carry
    // the counters stand one event apart, so each crosses at a step of its own and a
    // carry that lands in the wrong counter is seen
    hold_events(32'h0000_FFF6);
    read_counters(32'h0000_FFFD, "below the carry");
    for (int step = 1; step <= 12; step++) begin
      pulse_events();
      read_counters(32'h0000_FFFD + 32'(step), "across the carry");
    end

    // events held through the carry
    write_expect(COMMAND, 32'h2, 4'h1, OKAY, "counter clear");
    repeat (2) @(posedge clk);
    for (int index = 0; index < 8; index++) begin
      read_expect(HALFWAVE_COUNT + 12'(4 * index), 32'd0, OKAY, $sformatf("counter %0d after clear", index));
    end
    hold_events(32'h0001_0000);
    read_counters(32'h0001_0007, "with events held through the carry");
  endtask

  task automatic test_invalidate();
    logic [31:0] data;
    logic [1:0]  response;
    int          clears_before;
    apply_reset(1'b0);
    clear_models();
    write_expect(RESOURCE_BASE_LO, 32'h1234_5660, 4'hF, OKAY, "base");
    write_expect(RESOURCE_BASE_HI, 32'h0000_ABCD, 4'hF, OKAY, "base");
    write_expect(SAMPLER_BASE_LO, 32'h8765_4320, 4'hF, OKAY, "base");
    write_expect(SAMPLER_BASE_HI, 32'h0000_0123, 4'hF, OKAY, "base");

    // status is busy in the first cycle of the response, held here by the spine. The
    // response to an invalidate can come later than other responses, so the read waits for it
    hold_spine = 1'b1;
    clears_before = clears;
    fork
      axi_write(COMMAND, 32'h1, 4'h1, 0, 3, response);
      begin
        do begin
          master_edge();
          #0.1;
        end while (!axi_bvalid);
        axi_arvalid = 1'b1;
        axi_araddr = STATUS;
        master_edge();
        check(axi_bvalid && axi_arready, "status read not in the first cycle of the response");
        #0.1;
        axi_arvalid = 1'b0;
        axi_rready = 1'b1;
        do begin
          master_edge();
        end while (!axi_rvalid);
        check(axi_rdata[0] === 1'b1, "status not busy in the first cycle of the response");
        #0.1;
        axi_rready = 1'b0;
      end
    join
    check(response === OKAY, "invalidate accepted");
    repeat (20) @(posedge clk);
    check(!input_open, "input open during the drain");

    // refusals while it runs
    write_expect(RESOURCE_BASE_LO, 32'hFFFF_FFE0, 4'hF, SLVERR, "base write while invalidating");
    write_expect(SAMPLER_BASE_HI, 32'hFFFF_FFFF, 4'h0, SLVERR, "base write without strobes while invalidating");
    write_expect(COMMAND, 32'h1, 4'h1, SLVERR, "second invalidate");
    events[0] = 1'b1;
    repeat (6) @(posedge clk);
    #0.1;
    events[0] = 1'b0;
    write_expect(COMMAND, 32'h3, 4'h1, SLVERR, "invalidate and clear while invalidating");
    read_value(HALFWAVE_COUNT, data);
    check(data === 32'd6, "clear carried out with a refused invalidate");
    write_expect(COMMAND, 32'h2, 4'h1, OKAY, "clear alone while invalidating");
    repeat (2) @(posedge clk);
    read_expect(HALFWAVE_COUNT, 32'd0, OKAY, "counter after clear while invalidating");
    read_expect(RESOURCE_BASE_LO, 32'h1234_5660, OKAY, "shadow kept through a refused write");
    read_expect(ACTIVE_RESOURCE_LO, 32'd0, OKAY, "active base before the clear");
    check(clears == clears_before, "cleared while the spine was busy");

    // drain done
    hold_bank = 8'h10;
    hold_spine = 1'b0;
    repeat (30) @(posedge clk);
    check(clears == clears_before && !input_open, "cleared while a bank was busy");
    hold_bank = 8'h00;
    wait_input_open(40, "input not reopened after the invalidate");
    check(clears == clears_before + 1, "not exactly one clear for the invalidate");
    read_expect(STATUS, 32'h0000_0010, OKAY, "status after the invalidate");
    check(resource_base === 48'hABCD_1234_5660 && sampler_base === 48'h0123_8765_4320, "active bases not copied");
    read_expect(ACTIVE_RESOURCE_LO, 32'h1234_5660, OKAY, "active resource low");
    read_expect(ACTIVE_RESOURCE_HI, 32'h0000_ABCD, OKAY, "active resource high");
    read_expect(ACTIVE_SAMPLER_LO, 32'h8765_4320, OKAY, "active sampler low");
    read_expect(ACTIVE_SAMPLER_HI, 32'h0000_0123, OKAY, "active sampler high");
    write_expect(RESOURCE_BASE_LO, 32'h0000_0020, 4'hF, OKAY, "base write after the invalidate");
  endtask

  // an invalidate written while half-waves arrive every cycle, for both lags of the gate
  // and the idle flag
  task automatic test_invalidate_against_traffic();
    logic [1:0] response;
    int         clears_before;
    for (int lags = 0; lags < 4; lags++) begin
      apply_reset(lags[0]);
      clear_models();
      ready_lag = lags % 2;
      idle_lag = lags / 2;
      write_expect(RESOURCE_BASE_LO, 32'h0000_1000 * (lags + 1), 4'hF, OKAY, "base");
      offer = 1'b1;
      repeat (5 + lags) @(posedge clk);
      clears_before = clears;
      axi_write(COMMAND, 32'h1, 4'h1, lags % 3, 0, response);
      check(response === OKAY, "invalidate under traffic");
      wait_status(0, 1'b0, 40, "invalidate under traffic did not finish");
      check(clears == clears_before + 1, "not one clear under traffic");
      check(resource_base[31:0] === 32'h0000_1000 * (lags + 1), "active base under traffic");
      offer = 1'b0;
    end
  endtask

  // design review R5: a half-wave taken in the cycle the gate closes, with the spine
  // otherwise idle, for every alignment around the close and all lags
  task automatic test_invalidate_closing_cycle();
    logic [1:0] response;
    int         clears_before;
    int         takes_before;
    apply_reset(1'b0);
    clear_models();
    flight_cycles = 3;
    takes_before = closing_takes;
    for (int lags = 0; lags < 4; lags++) begin
      ready_lag = lags % 2;
      idle_lag = lags / 2;
      for (int offset = 0; offset < 8; offset++) begin
        clears_before = clears;
        fork
          axi_write(COMMAND, 32'h1, 4'h1, 0, 0, response);
          begin
            do begin
              master_edge();
            end while (!(axi_awvalid && axi_awready));
            repeat (offset) @(posedge clk);
            #0.1;
            offer = 1'b1;
            @(posedge clk);
            #0.1;
            offer = 1'b0;
          end
        join
        wait_status(0, 1'b0, 40, "invalidate around a single half-wave did not finish");
        check(clears == clears_before + 1, "not one clear around a single half-wave");
        repeat (20) @(posedge clk);
      end
    end
    check(closing_takes - takes_before >= 4, $sformatf("only %0d takes at the close", closing_takes - takes_before));
    flight_cycles = 9;
  endtask

  task automatic test_tap();
    logic [63:0] data_out;
    logic [3:0]  captured;
    tap_trst();
    tap_ticks(1'b0, 1);
    tap_dr(32, 64'd0, data_out);
    check(data_out[31:0] === 32'h1D5B_0001, $sformatf("idcode after reset 0x%08h", data_out[31:0]));
    tap_ir(IR_BYPASS, captured);
    check(captured === 4'b0001, "instruction capture");
    tap_dr(12, 64'hB5D, data_out);
    check(data_out[11:0] === 12'h6BA, $sformatf("bypass gave 0x%03h", data_out[11:0]));
    tap_load(4'b0110);
    tap_dr(8, 64'hC3, data_out);
    check(data_out[7:0] === 8'h86, $sformatf("unused code is not bypass, 0x%02h", data_out[7:0]));
    tap_load(IR_IDCODE);
    tap_dr(40, 64'hA5, data_out);
    check(data_out[39:0] === 40'hA5_1D5B_0001, $sformatf("idcode length, 0x%010h", data_out[39:0]));

    // five ticks of tms high reach test-logic-reset from anywhere
    tap_load(IR_BYPASS);
    tap_ticks(1'b1, 1);
    tap_ticks(1'b0, 2);
    tap_ticks(1'b1, 5);
    tap_ticks(1'b0, 1);
    tap_dr(32, 64'd0, data_out);
    check(data_out[31:0] === 32'h1D5B_0001, "idcode after tms reset");

    // bist result before any bist
    read_result_through_tap(data_out[40:0]);
    check(data_out[40:0] === 41'd0, "bist result before any bist");
    tap_load(IR_BYPASS);
  endtask

  task automatic run_bist_request();
    tap_load(IR_RUN_BIST);
  endtask

  task automatic wait_bist_done(input int limit);
    wait_status(2, 1'b1, limit, "bist done not reported");
  endtask

  task automatic test_bist();
    logic [40:0] result;
    logic [31:0] data;
    int          starts_before;
    int          clears_before;
    apply_reset(1'b1);
    clear_models();
    tap_trst();
    fail_pattern = 40'h80_0000_4021;
    hold_spine = 1'b1;
    starts_before = bist_starts;
    clears_before = clears;
    run_bist_request();
    read_expect(STATUS, 32'h0000_0002, OKAY, "bist busy while draining");
    check(bist_starts == starts_before, "bist started before the drain");
    hold_spine = 1'b0;
    wait_bist_done(400);
    check(bist_starts == starts_before + 1, "not one bist start");
    check(clears == clears_before + 1, "not one clear after bist");
    read_expect(STATUS, 32'h0000_001C, OKAY, "status after a failing bist");
    read_expect(BIST_FAIL_LO, 32'h0000_4021, OKAY, "fail low");
    read_expect(BIST_FAIL_HI, 32'h0000_0080, OKAY, "fail high");
    read_result_through_tap(result);
    check(result === {40'h80_0000_4021, 1'b1}, $sformatf("bist result through the tap 0x%011h", result));

    // a passing run replaces the results
    fail_pattern = 40'd0;
    run_bist_request();
    read_value(STATUS, data);
    check(data[2] === 1'b0 && data[1] === 1'b1, "done not cleared by a new request");
    wait_bist_done(400);
    read_expect(STATUS, 32'h0000_0014, OKAY, "status after a passing bist");
    read_result_through_tap(result);
    check(result === {40'd0, 1'b1}, "passing bist result through the tap");

    // a request while bist is busy is ignored
    fail_pattern = 40'hFF_FFFF_FFFF;
    starts_before = bist_starts;
    hold_spine = 1'b1;
    run_bist_request();
    tap_ticks(1'b1, 1);
    tap_ticks(1'b0, 1);
    tap_ticks(1'b1, 2);
    tap_ticks(1'b0, 1);
    hold_spine = 1'b0;
    wait_bist_done(400);
    repeat (400) @(posedge clk);
    check(bist_starts == starts_before + 1, "request during bist not ignored");
    read_expect(BIST_FAIL_HI, 32'h0000_00FF, OKAY, "all fail bits");

    // and so is one made while the march runs
    starts_before = bist_starts;
    tap_ticks(1'b1, 1);
    tap_ticks(1'b0, 1);
    tap_ticks(1'b1, 2);
    tap_ticks(1'b0, 1);
    wait (bist_starts == starts_before + 1);
    tap_ticks(1'b1, 1);
    tap_ticks(1'b0, 1);
    tap_ticks(1'b1, 2);
    tap_ticks(1'b0, 1);
    check(march_running, "march over before the second request");
    wait_bist_done(400);
    repeat (1000) @(posedge clk);
    check(bist_starts == starts_before + 1, "request during the march not ignored");
    read_result_through_tap(result);
    check(result === {40'hFF_FFFF_FFFF, 1'b1}, "all-fail result through the tap");
  endtask

  // design review R9: bist against invalidate in both orders
  task automatic test_bist_and_invalidate();
    logic [1:0]  response;
    logic [31:0] data;
    int          clears_before;
    int          starts_before;
    int          clear_at_start;
    apply_reset(1'b0);
    clear_models();
    tap_trst();
    fail_pattern = 40'h00_0000_0100;

    // bist requested while an invalidate drains: it starts after the invalidate's clear
    write_expect(RESOURCE_BASE_LO, 32'h0000_0400, 4'hF, OKAY, "base");
    offer = 1'b1;
    hold_spine = 1'b1;
    clears_before = clears;
    starts_before = bist_starts;
    axi_write(COMMAND, 32'h1, 4'h1, 0, 0, response);
    expect_closed = 1'b1;
    run_bist_request();
    check(bist_starts == starts_before && clears == clears_before, "bist or clear during the drain");
    hold_spine = 1'b0;
    wait (bist_starts == starts_before + 1);
    clear_at_start = clears;
    check(clear_at_start == clears_before + 1, "bist started before the invalidate's clear");
    check(resource_base[31:0] === 32'h0000_0400, "invalidate not finished before bist");
    read_value(STATUS, data);
    check(data[0] === 1'b0 && data[1] === 1'b1 && data[4] === 1'b0, $sformatf("status during bist after invalidate 0x%02h", data));
    wait (clears == clears_before + 2);
    expect_closed = 1'b0;
    wait_bist_done(400);
    wait_input_open(40, "input not reopened after bist");
    check(clears == clears_before + 2, "clears around bist after invalidate");

    // invalidate written during the march: accepted, busy until bist ends, then run
    write_expect(RESOURCE_BASE_LO, 32'h0000_0800, 4'hF, OKAY, "base");
    clears_before = clears;
    starts_before = bist_starts;
    run_bist_request();
    wait (bist_starts == starts_before + 1);
    expect_closed = 1'b1;
    repeat (10) @(posedge clk);
    axi_write(COMMAND, 32'h1, 4'h1, 1, 0, response);
    check(response === OKAY, "invalidate during bist refused");
    read_value(STATUS, data);
    check(data[0] === 1'b1 && data[1] === 1'b1, "status during bist with an invalidate waiting");
    check(resource_base[31:0] === 32'h0000_0400, "invalidate ran during bist");
    wait (clears == clears_before + 2);
    expect_closed = 1'b0;
    wait_bist_done(400);
    wait_status(0, 1'b0, 60, "invalidate after bist did not finish");
    check(clears == clears_before + 2, "clears for bist then invalidate");
    check(resource_base[31:0] === 32'h0000_0800, "invalidate after bist did not copy the bases");
    read_expect(STATUS, 32'h0000_001C, OKAY, "status after bist then invalidate");
    check(input_open, "input closed at the end");
    offer = 1'b0;
  endtask

  task automatic test_trst_during_bist();
    logic [40:0] result;
    int          starts_before;
    apply_reset(1'b1);
    clear_models();
    tap_trst();
    fail_pattern = 40'h01_2000_0000;
    starts_before = bist_starts;
    run_bist_request();
    wait (bist_starts == starts_before + 1);
    tap_trst();
    check(march_running, "march ended before the tap reset finished");
    wait_bist_done(400);
    check(bist_starts == starts_before + 1, "tap reset restarted bist");
    read_expect(BIST_FAIL_LO, 32'h2000_0000, OKAY, "fail low after a tap reset");
    read_expect(BIST_FAIL_HI, 32'h0000_0001, OKAY, "fail high after a tap reset");
    tap_ticks(1'b0, 1);
    read_result_through_tap(result);
    check(result === {40'h01_2000_0000, 1'b1}, "result through the tap after a tap reset");
  endtask

  task automatic test_reset_during_bist();
    logic [40:0] result;
    int          starts_before;
    apply_reset(1'b0);
    clear_models();
    tap_trst();
    fail_pattern = 40'h00_0000_FFFF;
    starts_before = bist_starts;
    run_bist_request();
    wait (bist_starts == starts_before + 1 && march_running);
    repeat (20) @(posedge clk);
    apply_reset(1'b1);
    starts_before = bist_starts;
    read_expect(STATUS, 32'h0000_0010, OKAY, "status after rst_n during bist");
    read_expect(BIST_FAIL_LO, 32'd0, OKAY, "results after rst_n during bist");
    // the tap still sits in run-test/idle with RUN_BIST; that request is gone
    repeat (300) @(posedge clk);
    check(bist_starts == starts_before && input_open, "request made before the reset was kept");
    // a request made during the reset is discarded too
    tap_ticks(1'b1, 1);
    #0.1;
    rst_n = 1'b0;
    tap_ticks(1'b0, 1);
    tap_ticks(1'b1, 2);
    tap_ticks(1'b0, 2);
    apply_reset(1'b0);
    repeat (300) @(posedge clk);
    check(bist_starts == starts_before, "request made during the reset was kept");
    // passing through run-test/idle again starts it
    fail_pattern = 40'h00_0000_0003;
    tap_ticks(1'b1, 1);
    tap_ticks(1'b0, 1);
    tap_ticks(1'b1, 2);
    tap_ticks(1'b0, 1);
    wait_bist_done(400);
    check(bist_starts == starts_before + 1, "new request after reset not taken");
    read_result_through_tap(result);
    check(result === {40'h3, 1'b1}, "result after a reset and a new run");
  endtask

  // reads offered back to back, each with another address from the edge that took the last:
  // a response comes at the second master edge after its address, with that address's data,
  // and no address is taken while a read is in flight
  task automatic test_read_pipeline();
    logic [11:0] addresses [4] = '{ID, RESOURCE_BASE_LO, STATUS, SAMPLER_BASE_HI};
    logic [31:0] values [4] = '{32'h0D5B_0100, 32'h1357_9BC0, 32'h0000_0010, 32'h0000_2468};
    int          edges;
    int          taken;
    int          taken_edge;
    int          flight;
    int          responses;
    apply_reset(1'b1);
    write_expect(RESOURCE_BASE_LO, 32'h1357_9BC0, 4'hF, OKAY, "base");
    write_expect(SAMPLER_BASE_HI, 32'h0000_2468, 4'hF, OKAY, "base");
    #0.1;
    axi_rready = 1'b1;
    axi_arvalid = 1'b1;
    axi_araddr = addresses[0];
    edges = 0;
    taken = 0;
    taken_edge = 0;
    flight = -1;
    responses = 0;
    while (responses < 12 && edges < 100) begin
      master_edge();
      edges++;
      if (axi_arready) begin
        check(flight < 0 && !axi_rvalid, "second read taken before the first response");
      end
      if (axi_rvalid) begin
        check(flight >= 0 && edges == taken_edge + 2,
              $sformatf("read response at edge %0d, address taken at edge %0d", edges, taken_edge));
        check(flight >= 0 && axi_rdata === values[flight % 4] && axi_rresp === OKAY,
              $sformatf("read %0d gave 0x%08h, expected 0x%08h", flight, axi_rdata, values[flight % 4]));
        responses++;
        flight = -1;
      end
      if (axi_arready) begin
        flight = taken;
        taken_edge = edges;
        taken++;
        #0.1;
        axi_araddr = addresses[taken % 4];
      end
    end
    check(responses == 12 && edges == 36, $sformatf("%0d reads answered in %0d master edges, expected 12 in 36", responses, edges));
    #0.1;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  // register interface reset in mid-transfer
  task automatic test_reset_mid_transfer();
    logic [31:0] data;
    logic [1:0]  response;
    apply_reset(1'b0);
    write_expect(SAMPLER_BASE_LO, 32'h0000_4440, 4'hF, OKAY, "base");
    #0.1;
    axi_awvalid = 1'b1;
    axi_awaddr = SAMPLER_BASE_LO;
    axi_arvalid = 1'b1;
    axi_araddr = ID;
    repeat (3) begin
      master_edge();
    end
    check(axi_rvalid, "read not answered");
    apply_reset(1'b1);
    check(!axi_rvalid && !axi_bvalid, "responses left over from before the reset");
    read_expect(SAMPLER_BASE_LO, 32'd0, OKAY, "shadow base after reset");

    // rst_n between a read's address and its response drops the read
    write_expect(SAMPLER_BASE_LO, 32'h0000_3320, 4'hF, OKAY, "base");
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = SAMPLER_BASE_LO;
    do begin
      master_edge();
    end while (!axi_arready);
    #0.1;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    apply_reset(1'b0);
    check(!axi_rvalid, "read response left over from a reset before it");
    #0.1;
    axi_rready = 1'b0;
    read_expect(ID, 32'h0D5B_0100, OKAY, "first read after a reset that dropped one");
    read_expect(SAMPLER_BASE_LO, 32'd0, OKAY, "shadow base after a reset that dropped a read");
    fork
      axi_write(SAMPLER_BASE_LO, 32'h0000_5560, 4'hF, 0, 0, response);
      axi_read(SAMPLER_BASE_LO, data, response);
    join
    read_expect(SAMPLER_BASE_LO, 32'h0000_5560, OKAY, "write after a reset in mid-transfer");

    // rst_n while an invalidate drains drops it with everything else
    clear_models();
    hold_spine = 1'b1;
    write_expect(COMMAND, 32'h1, 4'h1, OKAY, "invalidate before a reset");
    repeat (10) @(posedge clk);
    check(!input_open, "input open during the drain before a reset");
    apply_reset(1'b0);
    hold_spine = 1'b0;
    read_expect(STATUS, 32'h0000_0010, OKAY, "status after rst_n during an invalidate");
    read_expect(ACTIVE_SAMPLER_LO, 32'd0, OKAY, "active base after rst_n during an invalidate");
    repeat (20) @(posedge clk);
    check(input_open && resource_base === 48'd0 && sampler_base === 48'd0, "invalidate survived rst_n");
  endtask

  // rst_n low across only a few clk edges, from a state with a response waiting, with a write
  // and a read offered through the reset, or idle: every register-interface output is low from
  // the fall to the first register-interface edge from the sixth after the rise, nothing from
  // before the reset is left, and the transfers offered are taken at that edge and answered
  task automatic short_reset_closed(input string name, input string where);
    check(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid,
          $sformatf("short reset, %s: awready %b wready %b arready %b bvalid %b rvalid %b %s, before the first transfer edge",
                    name, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, where));
  endtask

  task automatic short_reset_once(input int low_edges, input logic release_phase, input int state);
    string       states [4] = '{"idle", "write response waiting", "read response waiting", "write and read offered"};
    string       name;
    logic [31:0] value;
    int          open_edge;
    int          address_edge;
    int          data_edge;
    int          read_edge;
    int          response_edge;
    int          read_data_edge;
    int          reopen_edge;
    name = $sformatf("%0d edges low, phase %0d at the last, %s", low_edges, release_phase, states[state]);
    value = 32'h2468_A000 | 32'((16 * low_edges + 4 * release_phase + state) << 5);

    // the state at the reset
    if (state == 1) begin
      #0.1;
      axi_awvalid = 1'b1;
      axi_awaddr = SAMPLER_BASE_LO;
      axi_wvalid = 1'b1;
      axi_wdata = 32'h0000_4440;
      axi_wstrb = 4'hF;
      do begin
        master_edge();
      end while (!(axi_awready && axi_wready));
      #0.1;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      do begin
        master_edge();
      end while (!axi_bvalid);
    end
    if (state == 2) begin
      #0.1;
      axi_arvalid = 1'b1;
      axi_araddr = STATUS;
      do begin
        master_edge();
      end while (!axi_arready);
      #0.1;
      axi_arvalid = 1'b0;
      do begin
        master_edge();
      end while (!axi_rvalid);
    end

    // rst_n falls after an edge and rises after the low_edges-th edge from there
    @(posedge clk);
    while (axi_phase !== (release_phase ^ low_edges[0])) begin
      @(posedge clk);
    end
    #0.1;
    if (state == 3) begin
      axi_awvalid = 1'b1;
      axi_awaddr = RESOURCE_BASE_LO;
      axi_wvalid = 1'b1;
      axi_wdata = value;
      axi_wstrb = 4'hF;
      axi_arvalid = 1'b1;
      axi_araddr = ID;
    end
    #0.05;
    rst_n = 1'b0;
    #0.05;
    short_reset_closed(name, "as rst_n falls");
    for (int edge_number = 1 - low_edges; edge_number <= 0; edge_number++) begin
      @(posedge clk);
      if (edge_number == 0) begin
        check(axi_phase === release_phase, "short reset: the last low edge at the wrong phase");
      end
      short_reset_closed(name, $sformatf("at edge %0d, with rst_n low", edge_number));
    end

    // from the rise the master offers a write and a read (or keeps them offered), withdraws
    // each at the edge that takes it, and takes responses at once
    #0.1;
    rst_n = 1'b1;
    if (state != 0) begin
      axi_awvalid = 1'b1;
      axi_awaddr = RESOURCE_BASE_LO;
      axi_wvalid = 1'b1;
      axi_wdata = value;
      axi_wstrb = 4'hF;
      axi_arvalid = 1'b1;
      axi_araddr = ID;
    end
    axi_bready = 1'b1;
    axi_rready = 1'b1;

    // edges counted from the rise; what is seen at an edge that axi_clk does not pass belongs
    // to the register-interface cycle that ends at the next edge, which may be the open one
    open_edge = 0;
    address_edge = 0;
    data_edge = 0;
    read_edge = 0;
    response_edge = 0;
    read_data_edge = 0;
    reopen_edge = 0;
    for (int edge_number = 1; edge_number <= 24; edge_number++) begin
      @(posedge clk);
      if (axi_phase && edge_number >= 6 && open_edge == 0) begin
        open_edge = edge_number;
        check(axi_awready && axi_wready && axi_arready && !axi_bvalid && !axi_rvalid,
              $sformatf("short reset, %s: awready %b wready %b arready %b bvalid %b rvalid %b at edge %0d, the first transfer edge",
                        name, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, edge_number));
      end else if (open_edge == 0 && (axi_phase || edge_number < 5)) begin
        short_reset_closed(name, $sformatf("at edge %0d after the rise", edge_number));
      end
      if (axi_phase) begin
        if (axi_bvalid) begin
          check(address_edge != 0 && data_edge != 0 && response_edge == 0 && axi_bresp === OKAY,
                $sformatf("short reset, %s: write response %0d at edge %0d, write taken at edges %0d and %0d",
                          name, axi_bresp, edge_number, address_edge, data_edge));
          response_edge = edge_number;
        end
        if (axi_rvalid) begin
          check(read_edge != 0 && read_data_edge == 0 && edge_number == read_edge + 4
                && axi_rdata === 32'h0D5B_0100 && axi_rresp === OKAY,
                $sformatf("short reset, %s: read response 0x%08h/%0d at edge %0d, read of ID taken at edge %0d",
                          name, axi_rdata, axi_rresp, edge_number, read_edge));
          read_data_edge = edge_number;
        end
        if (read_edge != 0 && read_data_edge == 0 && axi_arready && reopen_edge == 0) begin
          reopen_edge = edge_number;
        end
        if (axi_awvalid && axi_awready) begin
          address_edge = edge_number;
        end
        if (axi_wvalid && axi_wready) begin
          data_edge = edge_number;
        end
        if (axi_arvalid && axi_arready) begin
          read_edge = edge_number;
        end
        #0.1;
        axi_awvalid = axi_awvalid && address_edge != edge_number;
        axi_wvalid = axi_wvalid && data_edge != edge_number;
        axi_arvalid = axi_arvalid && read_edge != edge_number;
      end
    end
    #0.1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;

    if (state != 0) begin
      check(address_edge == open_edge && data_edge == open_edge && read_edge == open_edge,
            $sformatf("short reset, %s: write address, write data and read taken at edges %0d, %0d and %0d, not at the first transfer edge %0d",
                      name, address_edge, data_edge, read_edge, open_edge));
      check(read_edge == 0 || read_data_edge != 0, $sformatf("short reset, %s: read taken at edge %0d never answered", name, read_edge));
      check(reopen_edge == 0, $sformatf("short reset, %s: arready at edge %0d with the read taken at edge %0d outstanding",
                                        name, reopen_edge, read_edge));
      check(address_edge == 0 || response_edge != 0, $sformatf("short reset, %s: write taken at edge %0d never answered", name, address_edge));
    end else begin
      read_expect(ID, 32'h0D5B_0100, OKAY, $sformatf("short reset, %s: first read", name));
      write_expect(RESOURCE_BASE_LO, value, 4'hF, OKAY, $sformatf("short reset, %s: first write", name));
    end
    read_expect(RESOURCE_BASE_LO, value, OKAY, $sformatf("short reset, %s: first write", name));
    read_expect(SAMPLER_BASE_LO, 32'd0, OKAY, $sformatf("short reset, %s: base written before the reset", name));
  endtask

  task automatic test_short_reset();
    apply_reset(1'b0);
    for (int low_edges = 3; low_edges <= 6; low_edges++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int state = 0; state < 4; state++) begin
          short_reset_once(low_edges, phase[0], state);
        end
      end
    end
  endtask

  // +test=NAME runs one test, and every test runs without it
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if (test == "all" || test == "reset_and_first_access") test_reset_and_first_access();
    if (test == "all" || test == "register_access") test_register_access();
    if (test == "all" || test == "counters") test_counters();
    if (test == "all" || test == "counter_carries") test_counter_carries();
    if (test == "all" || test == "invalidate") test_invalidate();
    if (test == "all" || test == "invalidate_against_traffic") test_invalidate_against_traffic();
    if (test == "all" || test == "invalidate_closing_cycle") test_invalidate_closing_cycle();
    if (test == "all" || test == "tap") test_tap();
    if (test == "all" || test == "bist") test_bist();
    if (test == "all" || test == "bist_and_invalidate") test_bist_and_invalidate();
    if (test == "all" || test == "trst_during_bist") test_trst_during_bist();
    if (test == "all" || test == "reset_during_bist") test_reset_during_bist();
    if (test == "all" || test == "reset_mid_transfer") test_reset_mid_transfer();
    if (test == "all" || test == "read_pipeline") test_read_pipeline();
    if (test == "all" || test == "short_reset") test_short_reset();
    $display("tb_control: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $error("control unit bench failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("control unit bench timed out");
    $finish;
  end

endmodule
