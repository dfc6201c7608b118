module tb;

  logic         clk;
  logic         rst_n;
  logic         hw_valid;
  logic         hw_ready;
  logic [319:0] hw_resource;
  logic [191:0] hw_sampler;
  logic [15:0]  hw_mask;
  logic [6:0]   hw_tag;
  logic         rec_valid;
  logic         rec_ready;
  logic [281:0] rec_data;
  logic         miss_valid;
  logic         miss_ready;
  logic [47:0]  miss_addr;
  logic [4:0]   miss_id;
  logic         fill_valid;
  logic [4:0]   fill_id;
  logic [255:0] fill_data;
  logic         fill_credit;
  logic [15:0]  scan_out;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         tdo;

  localparam logic [47:0] RESOURCE_BASE = 48'hA123_4567_8920;
  localparam logic [47:0] SAMPLER_BASE = 48'h0000_BEEF_0040;

  dsu_top dut (
    .clk (clk), .rst_n (rst_n),
    .hw_valid (hw_valid), .hw_ready (hw_ready), .hw_resource (hw_resource), .hw_sampler (hw_sampler),
    .hw_mask (hw_mask), .hw_tag (hw_tag),
    .rec_valid (rec_valid), .rec_ready (rec_ready), .rec_data (rec_data),
    .miss_valid (miss_valid), .miss_ready (miss_ready), .miss_addr (miss_addr), .miss_id (miss_id),
    .fill_valid (fill_valid), .fill_id (fill_id), .fill_data (fill_data), .fill_credit (fill_credit),
    .axi_phase (1'b0),
    .axi_awvalid (1'b0), .axi_awready (axi_awready), .axi_awaddr (12'd0),
    .axi_wvalid (1'b0), .axi_wready (axi_wready), .axi_wdata (32'd0), .axi_wstrb (4'd0),
    .axi_bvalid (axi_bvalid), .axi_bready (1'b0), .axi_bresp (axi_bresp),
    .axi_arvalid (1'b0), .axi_arready (axi_arready), .axi_araddr (12'd0),
    .axi_rvalid (axi_rvalid), .axi_rready (1'b0), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp),
    .tck (1'b0), .tms (1'b0), .tdi (1'b0), .trst_n (1'b0), .tdo (tdo),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // stimulus and reference state
  typedef struct {
    logic [319:0] resource;
    logic [191:0] sampler;
    logic [15:0]  mask;
    logic [6:0]   tag;
  } halfwave_t;

  typedef struct {
    logic [281:0] record;
    int           accepted;
    bit           uniform;
  } expect_t;

  halfwave_t source [$];
  expect_t   expected [$];
  int        cycle;
  int        errors;
  int        valid_percent;
  int        ready_percent;
  int        miss_ready_percent;
  int        bogus_fill_percent;
  bit        measuring;
  int        first_accept;
  int        last_record;
  int        worst_latency;
  int        halfwaves;
  int        partitions;
  int        records;
  int        resource_misses;
  int        sampler_misses;
  int        fills;
  int        drops;
  int        stalls;
  int        line_requests;
  bit        l1_reset;
  int        spacing;
  int        idle_left;
  int        last_grant;
  int        burst_order [8] = '{2, 3, 4, 0, 1, 5, 6, 7};
  int        seed = 1;
  bit        ports_seeded;
  bit        l1_seeded;

  // L1 model
  bit          outstanding [32];
  logic [47:0] outstanding_addr [32];
  int          fill_due [32];
  int          fill_credits;
  int          miss_banks [$];
  bit          fill_directed;

  always @(posedge clk) cycle <= cycle + 1;

  // the slot that each stub is on, and whether it has sent that slot's line request
  logic [1:0] stub_slot [8];
  logic       stub_requested [8];
  assign stub_slot[0] = dut.u_bank0.slot;
  assign stub_slot[1] = dut.u_bank1.slot;
  assign stub_slot[2] = dut.u_bank2.slot;
  assign stub_slot[3] = dut.u_bank3.slot;
  assign stub_slot[4] = dut.u_bank4.slot;
  assign stub_slot[5] = dut.u_bank5.slot;
  assign stub_slot[6] = dut.u_bank6.slot;
  assign stub_slot[7] = dut.u_bank7.slot;
  assign stub_requested[0] = dut.u_bank0.requested;
  assign stub_requested[1] = dut.u_bank1.requested;
  assign stub_requested[2] = dut.u_bank2.requested;
  assign stub_requested[3] = dut.u_bank3.requested;
  assign stub_requested[4] = dut.u_bank4.requested;
  assign stub_requested[5] = dut.u_bank5.requested;
  assign stub_requested[6] = dut.u_bank6.requested;
  assign stub_requested[7] = dut.u_bank7.requested;

  function automatic logic [63:0] line_word(logic [47:0] address);
    return {address, 16'hF00D};
  endfunction

  function automatic logic [47:0] line_address(logic [19:0] resource, logic [11:0] sampler);
    if (resource[18]) begin
      return SAMPLER_BASE + {24'd0, 8'd0, sampler[11:1], 5'd0};
    end
    return RESOURCE_BASE + {23'd0, resource, 5'd0};
  endfunction

  // peel of the reference: lowest active lane leads, equal pairs follow it
  task automatic expect_halfwave(halfwave_t halfwave, int accepted);
    logic [15:0] mask;
    logic [15:0] lanes;
    int lead;
    expect_t entry;
    mask = halfwave.mask;
    while (mask != 16'd0) begin
      lead = 0;
      while (!mask[lead]) lead++;
      lanes = 16'd0;
      for (int lane = 0; lane < 16; lane++) begin
        if (mask[lane] && halfwave.resource[20 * lane +: 20] == halfwave.resource[20 * lead +: 20]
            && halfwave.sampler[12 * lane +: 12] == halfwave.sampler[12 * lead +: 12]) begin
          lanes[lane] = 1'b1;
        end
      end
      mask = mask & ~lanes;
      entry.record = '0;
      entry.record[6:0] = halfwave.tag;
      entry.record[22:7] = lanes;
      entry.record[23] = mask == 16'd0;
      entry.record[45:26] = halfwave.resource[20 * lead +: 20];
      entry.record[57:46] = halfwave.sampler[12 * lead +: 12];
      entry.record[60:58] = halfwave.resource[20 * lead +: 3];
      if (halfwave.resource[20 * lead + 19]) begin
        entry.record[61] = 1'b1;
        entry.record[125:62] = line_word(line_address(halfwave.resource[20 * lead +: 20], halfwave.sampler[12 * lead +: 12]));
      end
      if (halfwave.resource[20 * lead + 19]) begin
        if (halfwave.resource[20 * lead + 18]) begin
          sampler_misses++;
        end else begin
          resource_misses++;
        end
      end
      entry.accepted = accepted;
      entry.uniform = halfwave.mask == 16'hFFFF && lanes == 16'hFFFF;
      expected.push_back(entry);
      partitions++;
    end
  endtask

  // half-wave source and record sink
  always @(posedge clk) begin
    if (!ports_seeded) begin
      process::self().srandom(seed + 1);
      ports_seeded = 1'b1;
    end
    if (dut.core_rst_n && expected.size() != 0 && dut.spine_idle) begin
      $error("spine_idle with %0d records still due", expected.size());
      errors++;
    end
    if (dut.core_rst_n && hw_valid && hw_ready) begin
      if (source.size() == 0) begin
        $error("accepted a half-wave that was not offered");
        errors++;
      end else begin
        expect_halfwave(source.pop_front(), cycle);
        halfwaves++;
        idle_left = spacing;
        if (measuring && first_accept < 0) begin
          first_accept = cycle;
        end
      end
    end
    if (dut.core_rst_n && hw_valid && !hw_ready) begin
      stalls++;
    end
    if (dut.core_rst_n && rec_valid && rec_ready) begin
      records++;
      if (expected.size() == 0) begin
        $error("record with none expected: %h", rec_data);
        errors++;
      end else begin
        expect_t entry;
        entry = expected.pop_front();
        if (rec_data !== entry.record) begin
          $error("record mismatch at cycle %0d: got tag %h lanes %h last %b res %h smp %h bank %0d miss %b data %h, expected tag %h lanes %h last %b res %h smp %h bank %0d miss %b data %h",
                 cycle, rec_data[6:0], rec_data[22:7], rec_data[23], rec_data[45:26], rec_data[57:46], rec_data[60:58], rec_data[61], rec_data[125:62],
                 entry.record[6:0], entry.record[22:7], entry.record[23], entry.record[45:26], entry.record[57:46], entry.record[60:58], entry.record[61], entry.record[125:62]);
          errors++;
        end
        if (measuring) begin
          last_record = cycle;
          if (entry.uniform && cycle - entry.accepted > worst_latency) begin
            worst_latency = cycle - entry.accepted;
          end
        end
      end
    end
    #1;
    if (!hw_valid || hw_ready || !rst_n) begin
      if (idle_left > 0) begin
        idle_left--;
        hw_valid <= 1'b0;
      end else if (source.size() != 0 && $urandom_range(99) < valid_percent) begin
        hw_valid <= 1'b1;
        hw_resource <= source[0].resource;
        hw_sampler <= source[0].sampler;
        hw_mask <= source[0].mask;
        hw_tag <= source[0].tag;
      end else begin
        hw_valid <= 1'b0;
        hw_resource <= 'x;
        hw_sampler <= 'x;
        hw_mask <= 'x;
        hw_tag <= 'x;
      end
    end
    rec_ready <= $urandom_range(99) < ready_percent;
    miss_ready <= $urandom_range(99) < miss_ready_percent;
  end

  // L1: line requests, fills against credits, and a fill now and then with an unknown ID
  always @(posedge clk) begin
    if (!l1_seeded) begin
      process::self().srandom(seed + 2);
      l1_seeded = 1'b1;
    end
    if (l1_reset) begin
      for (int id = 0; id < 32; id++) begin
        outstanding[id] = 1'b0;
      end
      fill_credits = 4;
    end else begin
      if (fill_credit) begin
        fill_credits++;
        if (fill_credits > 4) begin
          $error("fill credit beyond the initial count");
          errors++;
        end
      end
      if (miss_valid && miss_ready) begin
        miss_banks.push_back(miss_id[4:2]);
        if (outstanding[miss_id]) begin
          $error("ID %0d reused before its fill", miss_id);
          errors++;
        end
        if (miss_addr[4:0] != 5'd0) begin
          $error("line address %h not aligned", miss_addr);
          errors++;
        end
        line_requests++;
        outstanding[miss_id] = 1'b1;
        outstanding_addr[miss_id] = miss_addr;
        fill_due[miss_id] = cycle + $urandom_range(40, 1);
      end
    end
    #1;
    if (!fill_directed) begin
      fill_valid <= 1'b0;
      fill_id <= 'x;
      fill_data <= 'x;
      if (l1_reset) begin
        fill_valid <= $urandom_range(1);
        fill_id <= 5'($urandom);
      end else if (fill_credits > 0) begin
        if (bogus_fill_percent > 0 && $urandom_range(99) < bogus_fill_percent) begin
          int id;
          // half of them aim at a line request that a bank has sent and the L1 does not hold
          id = $urandom_range(31);
          if ($urandom_range(1)) begin
            for (int step = 0; step < 8; step++) begin
              int bank;
              bank = (id[4:2] + step) % 8;
              if (stub_requested[bank] && !outstanding[{bank[2:0], stub_slot[bank]}]) begin
                id = {bank[2:0], stub_slot[bank]};
                break;
              end
            end
          end
          if (!outstanding[id]) begin
            fill_valid <= 1'b1;
            fill_id <= 5'(id);
            fill_data <= {4{64'hDEAD_BEEF_DEAD_BEEF}};
            fill_credits--;
            drops++;
            fills++;
          end
        end else begin
          for (int id = 0; id < 32; id++) begin
            if (outstanding[id] && fill_due[id] <= cycle) begin
              fill_valid <= 1'b1;
              fill_id <= 5'(id);
              fill_data <= {192'd0, line_word(outstanding_addr[id])};
              outstanding[id] = 1'b0;
              fill_credits--;
              fills++;
              break;
            end
          end
        end
      end
    end
  end

  // The L1 holds a line request from the edge that takes it until a fill with its ID arrives at
  // a later edge. A fill sampled with the port open goes a cycle later to the bank that its ID
  // names if the L1 holds that ID, and to no bank otherwise.
  bit         l1_holds [32];
  logic [4:0] fill_id_seen;
  bit         fill_seen;
  bit         fill_unheld;
  bit         bank_drops_allowed;
  bit [3:0]   drop_due;
  always @(posedge clk) begin
    bit arrived;
    bit unheld;
    if (fill_seen && dut.bank_fill_valid != (8'd1 << fill_id_seen[4:2])) begin
      $error("fill %0d broadcast with bank valids %b", fill_id_seen, dut.bank_fill_valid);
      errors++;
    end
    if (fill_seen && dut.bank_fill_index != fill_id_seen[1:0]) begin
      $error("fill %0d broadcast with index %0d", fill_id_seen, dut.bank_fill_index);
      errors++;
    end
    if (fill_unheld && dut.bank_fill_valid != 8'd0) begin
      $error("fill %0d broadcast with bank valids %b, though the L1 holds no line request with its ID",
             fill_id_seen, dut.bank_fill_valid);
      errors++;
    end
    if (!fill_seen && !fill_unheld && dut.bank_fill_valid != 8'd0) begin
      $error("bank fill valid %b with no fill taken", dut.bank_fill_valid);
      errors++;
    end

    // drops: the stubs answer every fill that the L1 holds, unless one is told to refuse
    if (dut.bank_fill_dropped != 8'd0 && !bank_drops_allowed) begin
      $error("bank fill dropped %b, for a fill that answers a line request", dut.bank_fill_dropped);
      errors++;
    end
    if (dut.core_rst_n === 1'b1 && dut.event_fill_drop !== drop_due[3]) begin
      $error("event_fill_drop %b, expected %b", dut.event_fill_drop, drop_due[3]);
      errors++;
    end

    arrived = fill_valid && dut.ports_enable;
    unheld = arrived && !l1_holds[fill_id];
    fill_seen <= arrived && !unheld;
    fill_unheld <= unheld;
    fill_id_seen <= fill_id;

    // A bank drops a fill at the second edge after its arrival, and a drop in the spine must
    // reach event_fill_drop at the same edge, so that two drops never share one pulse.
    if (dut.core_rst_n !== 1'b1) begin
      drop_due <= 4'd0;
    end else begin
      drop_due <= {drop_due[2] || dut.bank_fill_dropped != 8'd0, drop_due[1:0], unheld};
    end

    // the L1's record, after the fill of this edge is judged
    if (l1_reset) begin
      for (int id = 0; id < 32; id++) begin
        l1_holds[id] = 1'b0;
      end
    end else begin
      if (arrived) begin
        l1_holds[fill_id] = 1'b0;
      end
      if (miss_valid && miss_ready) begin
        l1_holds[miss_id] = 1'b1;
      end
    end
  end

  // credits: one pulse two edges after each fill taken, cut while rst_n is low
  bit [1:0] credit_due;
  always @(posedge clk) begin
    if (fill_credit !== (credit_due[1] && dut.ports_enable)) begin
      $error("fill_credit %b, expected %b", fill_credit, credit_due[1] && dut.ports_enable);
      errors++;
    end
    credit_due <= {credit_due[0], fill_valid && dut.ports_enable};
  end

  // line requests: each holds until taken, and they leave in the order that they were formed
  logic [52:0] formed [$];
  bit          request_waiting;
  logic [52:0] request_waited;
  bit          request_taken;
  always @(posedge clk) begin
    if (request_waiting && rst_n && (!miss_valid || {miss_addr, miss_id} !== request_waited)) begin
      $error("line request %h id %0d dropped or changed while miss_ready was low", request_waited[52:5], request_waited[4:0]);
      errors++;
    end
    if (request_taken && miss_valid) begin
      $error("miss_valid high in the cycle after a line request was taken");
      errors++;
    end
    request_taken = miss_valid && miss_ready;
    request_waiting = rst_n && miss_valid && !miss_ready;
    request_waited = {miss_addr, miss_id};
    if (!dut.core_rst_n) begin
      formed.delete();
    end else begin
      if (miss_valid && miss_ready) begin
        if (formed.size() == 0) begin
          $error("line request %h id %0d sent, none formed", miss_addr, miss_id);
          errors++;
        end else begin
          if (formed[0] !== {miss_addr, miss_id}) begin
            $error("line request %h id %0d sent out of order, expected %h id %0d", miss_addr, miss_id, formed[0][52:5], formed[0][4:0]);
            errors++;
          end
          void'(formed.pop_front());
        end
      end
      if (dut.u_miss_arbiter.advance) begin
        formed.push_back({dut.u_miss_arbiter.address, dut.u_miss_arbiter.granted_id});
      end
    end
  end

  // round robin: every grant goes to the first waiting bank after the last one served
  always @(posedge clk) begin
    if (!dut.core_rst_n) begin
      last_grant = 7;
    end else if (dut.u_miss_arbiter.load) begin
      int want;
      want = -1;
      for (int step = 1; step <= 8 && want < 0; step++) begin
        if (dut.u_miss_arbiter.held[(last_grant + step) % 8]) begin
          want = (last_grant + step) % 8;
        end
      end
      if (dut.u_miss_arbiter.grant != (8'd1 << want)) begin
        $error("miss grant %b after bank %0d, expected bank %0d", dut.u_miss_arbiter.grant, last_grant, want);
        errors++;
      end
      last_grant = want;
    end
  end

  // generators
  function automatic halfwave_t uniform_halfwave(logic [19:0] resource, logic [11:0] sampler, logic [6:0] tag);
    halfwave_t halfwave;
    halfwave.resource = {16{resource}};
    halfwave.sampler = {16{sampler}};
    halfwave.mask = 16'hFFFF;
    halfwave.tag = tag;
    return halfwave;
  endfunction

  function automatic halfwave_t pool_halfwave(logic [19:0] resources [4], logic [11:0] samplers [4], int pairs, logic [15:0] mask, logic [6:0] tag);
    halfwave_t halfwave;
    int order [16];
    for (int lane = 0; lane < 16; lane++) begin
      order[lane] = lane < pairs ? lane : $urandom_range(pairs - 1);
    end
    order.shuffle();
    for (int lane = 0; lane < 16; lane++) begin
      halfwave.resource[20 * lane +: 20] = resources[order[lane]];
      halfwave.sampler[12 * lane +: 12] = samplers[order[lane]];
    end
    halfwave.mask = mask;
    halfwave.tag = tag;
    return halfwave;
  endfunction

  function automatic logic [19:0] random_resource(int miss_percent, logic [2:0] bank);
    logic [19:0] resource;
    resource = {2'b00, 4'($urandom_range(3)), 11'd0, bank};
    if ($urandom_range(99) < miss_percent) begin
      resource[19] = 1'b1;
      resource[18] = $urandom_range(1);
    end
    return resource;
  endfunction

  // phases
  task automatic reset_dut(int cycles);
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    l1_reset = 1'b1;
    #1;
    if (hw_ready !== 1'b0 || fill_credit !== 1'b0) begin
      $error("hw_ready %b, fill_credit %b as rst_n asserts", hw_ready, fill_credit);
      errors++;
    end
    repeat (2) @(posedge clk);
    #1;
    if (rec_valid !== 1'b0 || miss_valid !== 1'b0) begin
      $error("rec_valid %b, miss_valid %b two cycles into reset", rec_valid, miss_valid);
      errors++;
    end
    repeat (cycles) @(posedge clk);
    source.delete();
    expected.delete();
    miss_banks.delete();
    #2;
    hw_valid = 1'b0;
    rst_n = 1'b1;
    l1_reset = 1'b0;
    fill_credits = 4;
  endtask

  task automatic drain(string name);
    int waited;
    waited = 0;
    while ((source.size() != 0 || expected.size() != 0 || !dut.spine_idle || dut.bank_idle != 8'hFF) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (source.size() != 0 || expected.size() != 0) begin
      $error("%s: %0d half-waves and %0d records left", name, source.size(), expected.size());
      errors++;
    end
    if (!dut.spine_idle) begin
      $error("%s: spine not idle after the drain", name);
      errors++;
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (dut.u_dispatch.credits[bank] != 4'b1111) begin
        $error("%s: bank %0d holds request credits %b", name, bank, dut.u_dispatch.credits[bank]);
        errors++;
      end
    end
    if (fill_credits != 4) begin
      $error("%s: L1 holds %0d fill credits", name, fill_credits);
      errors++;
    end
  endtask

  task automatic check_counters(string name);
    int counted [8];
    int wanted [8];
    for (int index = 0; index < 8; index++) begin
      counted[index] = dut.u_control.count[index];
    end
    wanted[0] = halfwaves;
    wanted[1] = partitions;
    wanted[2] = records;
    wanted[3] = resource_misses;
    wanted[4] = sampler_misses;
    wanted[5] = fills;
    wanted[6] = drops;
    wanted[7] = stalls;
    for (int index = 0; index < 8; index++) begin
      if (counted[index] != wanted[index]) begin
        $error("%s: event %0d counted %0d, expected %0d", name, index, counted[index], wanted[index]);
        errors++;
      end
    end
    if (counted[3] + counted[4] != line_requests) begin
      $error("%s: %0d line requests counted, %0d seen by the L1", name, counted[3] + counted[4], line_requests);
      errors++;
    end
  endtask

  task automatic report(string name);
    $display("%s: %0d half-waves, %0d partitions, %0d line requests (%0d sampler), %0d fills (%0d dropped), %0d stall cycles",
             name, halfwaves, partitions, line_requests, sampler_misses, fills, drops, stalls);
  endtask

  task automatic clear_tallies();
    halfwaves = 0;
    partitions = 0;
    records = 0;
    resource_misses = 0;
    sampler_misses = 0;
    fills = 0;
    drops = 0;
    stalls = 0;
    line_requests = 0;
  endtask

  task automatic stream(string name, int pairs, bit one_bank, int count, int limit);
    logic [19:0] resources [4];
    logic [11:0] samplers [4];
    logic [2:0] bank;
    reset_dut(4);
    clear_tallies();
    valid_percent = 100;
    ready_percent = 100;
    miss_ready_percent = 100;
    bogus_fill_percent = 0;
    measuring = 1'b1;
    first_accept = -1;
    worst_latency = 0;
    bank = 3'($urandom);
    for (int index = 0; index < count; index++) begin
      for (int pair = 0; pair < 4; pair++) begin
        if (!one_bank) begin
          bank = 3'($urandom);
        end
        resources[pair] = {2'b00, 4'(pair), 11'($urandom), bank};
        samplers[pair] = 12'($urandom);
      end
      if (pairs == 1) begin
        source.push_back(uniform_halfwave(resources[0], samplers[0], 7'(index)));
      end else begin
        source.push_back(pool_halfwave(resources, samplers, pairs, 16'hFFFF, 7'(index)));
      end
    end
    drain(name);
    measuring = 1'b0;
    if (pairs == 1) begin
      $display("%s: %0d cycles from first acceptance to last record, hit latency %0d", name, last_record - first_accept, worst_latency);
    end else begin
      $display("%s: %0d cycles from first acceptance to last record", name, last_record - first_accept);
    end
    if (last_record - first_accept > limit) begin
      $error("%s: %0d cycles, limit %0d", name, last_record - first_accept, limit);
      errors++;
    end
    if (pairs == 1 && worst_latency > 12) begin
      $error("%s: hit latency %0d, limit 12", name, worst_latency);
      errors++;
    end
    check_counters(name);
  endtask

  task automatic random_traffic(string name, int count, int miss_percent, int zero_percent);
    logic [19:0] resources [4];
    logic [11:0] samplers [4];
    logic [15:0] mask;
    for (int index = 0; index < count; index++) begin
      for (int pair = 0; pair < 4; pair++) begin
        resources[pair] = random_resource(miss_percent, 3'($urandom));
        samplers[pair] = 12'($urandom_range(3));
      end
      mask = $urandom_range(99) < zero_percent ? 16'd0 : 16'($urandom);
      source.push_back(pool_halfwave(resources, samplers, $urandom_range(4, 1), mask, 7'(index)));
    end
  endtask

  // one fill of the directed phases, offered in the coming cycle
  task automatic offer_fill(logic [4:0] id);
    fill_valid = 1'b1;
    fill_id = id;
    fill_data = {4{64'hDEAD_BEEF_DEAD_BEEF}};
  endtask

  // Fills in every cycle from two edges before rst_n falls until the core has left reset.
  // The credit due as rst_n falls is cut at once, and no fill sampled from then until the core
  // leaves reset is taken. The first one sampled after it is taken and returns its credit, but
  // the spine drops it, because the L1 holds no line request after a reset. The fills after
  // rst_n rises carry the ID of a line request that the L1 took before the reset.
  task automatic fills_through_reset();
    logic [4:0] stale_id;
    int         open_edge;
    int         waited;
    miss_ready_percent = 100;
    source.push_back(uniform_halfwave(20'h80563, 12'h05C, 7'h63));
    stale_id = {3'd3, stub_slot[3]};
    waited = 0;
    while (!outstanding[stale_id] && waited < 40) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (!outstanding[stale_id]) begin
      $error("fills through reset: no line request %0d taken", stale_id);
      errors++;
    end
    @(posedge clk);
    for (int index = 0; index < 2; index++) begin
      #1;
      offer_fill(5'(5 * index + 3));
      @(posedge clk);
    end
    #1;
    offer_fill(5'($urandom));
    #1;
    if (fill_credit !== 1'b1) begin
      $error("fills through reset: no credit due as rst_n falls");
      errors++;
    end
    rst_n = 1'b0;
    l1_reset = 1'b1;
    #1;
    if (fill_credit !== 1'b0) begin
      $error("fill_credit %b as rst_n falls", fill_credit);
      errors++;
    end
    for (int step = 0; step < 8; step++) begin
      @(posedge clk);
      if (step > 0 && dut.bank_fill_valid != 8'd0) begin
        $error("fill offered in reset taken: bank fill valid %b", dut.bank_fill_valid);
        errors++;
      end
      #1;
      offer_fill(5'($urandom));
    end
    source.delete();
    expected.delete();
    miss_banks.delete();
    #1;
    hw_valid = 1'b0;
    rst_n = 1'b1;
    l1_reset = 1'b0;
    fill_credits = 4;
    clear_tallies();
    open_edge = 0;
    for (int edge_number = 1; edge_number <= 8; edge_number++) begin
      @(posedge clk);
      if (dut.bank_fill_valid != 8'd0) begin
        if (open_edge != 0 && edge_number == open_edge + 1) begin
          $error("fill %0d, the first after the core left reset, broadcast with bank valids %b, though the L1 holds nothing",
                 stale_id, dut.bank_fill_valid);
        end else begin
          $error("bank fill valid %b at edge %0d after rst_n rose, from a fill offered before the core left reset",
                 dut.bank_fill_valid, edge_number);
        end
        errors++;
      end

      // a credit ahead of the one due for the first fill sampled with the port open can only
      // answer a fill sampled while the port was closed
      if (fill_credit !== (open_edge != 0 && edge_number == open_edge + 2)) begin
        if (fill_credit === 1'b1 && (open_edge == 0 || edge_number < open_edge + 2)) begin
          $error("fill_credit 1 at edge %0d after rst_n rose, from a fill offered before the core left reset", edge_number);
        end else begin
          $error("fill_credit %b at edge %0d after rst_n rose", fill_credit, edge_number);
        end
        errors++;
      end
      if (dut.event_fill_drop !== (open_edge != 0 && edge_number == open_edge + 4)) begin
        $error("event_fill_drop %b at edge %0d after rst_n rose", dut.event_fill_drop, edge_number);
        errors++;
      end
      // the first edge with the core out of reset samples the first fill that counts
      if (open_edge == 0 && dut.core_rst_n === 1'b1) begin
        open_edge = edge_number;
        fill_credits--;
        fills++;
        drops++;
      end
      #1;
      if (open_edge == 0) begin
        offer_fill(stale_id);
      end else begin
        fill_valid = 1'b0;
      end
    end
    if (open_edge < 2) begin
      $error("fills through reset: core out of reset at edge %0d after rst_n rose", open_edge);
      errors++;
    end
  endtask

  // fills of the directed phases: the answer to a line request that the L1 holds, and a fill
  // with an ID that it does not hold
  task automatic answer_fill(logic [4:0] id);
    if (fill_credits <= 0) begin
      $error("fill %0d offered with no fill credit", id);
      errors++;
    end
    fill_valid = 1'b1;
    fill_id = id;
    fill_data = {192'd0, line_word(outstanding_addr[id])};
    outstanding[id] = 1'b0;
    fill_credits--;
    fills++;
  endtask

  task automatic unheld_fill(logic [4:0] id);
    if (fill_credits <= 0) begin
      $error("fill %0d offered with no fill credit", id);
      errors++;
    end
    offer_fill(id);
    fill_credits--;
    fills++;
    drops++;
  endtask

  // Fills with the IDs of two line requests that wait with miss_ready low, then, for each, one
  // in the edge that takes it, and for the second one in the edge before as well. The spine
  // drops them all, and the bank waits on for the answer, which comes one edge after the take
  // for the first request and four edges after it for the second.
  task automatic early_fills();
    logic [4:0] waiting [2];
    logic [4:0] id;
    int         waited;
    reset_dut(3);
    clear_tallies();
    valid_percent = 100;
    ready_percent = 100;
    miss_ready_percent = 0;
    bogus_fill_percent = 0;
    fill_directed = 1'b1;
    fill_valid = 1'b0;
    source.push_back(uniform_halfwave(20'h80352, 12'h011, 7'h12));
    source.push_back(uniform_halfwave(20'hC0125, 12'h0A7, 7'h15));
    repeat (30) @(posedge clk);
    #1;
    waiting[0] = {3'd2, stub_slot[2]};
    waiting[1] = {3'd5, stub_slot[5]};
    if (!stub_requested[2] || !stub_requested[5] || !miss_valid || (miss_id != waiting[0] && miss_id != waiting[1])) begin
      $error("early fills: line requests %0d and %0d not both waiting, miss_valid %b id %0d",
             waiting[0], waiting[1], miss_valid, miss_id);
      errors++;
    end

    // while both wait
    for (int index = 0; index < 2; index++) begin
      unheld_fill(waiting[index]);
      @(posedge clk);
      #1;
    end
    fill_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;

    // in the edge of the take
    for (int index = 0; index < 2; index++) begin
      waited = 0;
      while (!miss_valid && waited < 20) begin
        @(posedge clk);
        #1;
        waited++;
      end
      id = miss_id;
      if (index == 1) begin
        unheld_fill(id);
      end
      @(posedge clk);
      // the port process drives miss_ready for the next edge at #1
      miss_ready_percent = 100;
      #1;
      unheld_fill(id);
      @(posedge clk);
      miss_ready_percent = 0;
      if (miss_valid !== 1'b1 || miss_ready !== 1'b1 || miss_id !== id) begin
        $error("early fills: line request %0d not taken in the edge of its fill, miss_valid %b miss_ready %b id %0d",
               id, miss_valid, miss_ready, miss_id);
        errors++;
      end
      #1;
      if (index == 1) begin
        fill_valid = 1'b0;
        repeat (3) @(posedge clk);
        #1;
      end
      answer_fill(id);
      @(posedge clk);
      #1;
      fill_valid = 1'b0;
    end
    fill_directed = 1'b0;
    miss_ready_percent = 100;
    drain("early fills");
    check_counters("early fills");
    report("early fills");
  endtask

  // edges from the arrival of the fill offered now to its event_fill_drop pulse
  task automatic time_drop(output int delay);
    @(posedge clk);
    #1;
    fill_valid = 1'b0;
    delay = 0;
    do begin
      @(posedge clk);
      delay++;
    end while (dut.event_fill_drop !== 1'b1 && delay < 8);
    #1;
  endtask

  // A fill that a bank drops and one that the spine drops must pulse event_fill_drop the same
  // number of edges after they arrive. The stub is told to drop the answer to its own line
  // request, which then stays unanswered until the next reset.
  task automatic drop_timing();
    logic [4:0] id;
    int         waited;
    int         bank_delay;
    int         spine_delay;
    reset_dut(3);
    clear_tallies();
    miss_ready_percent = 100;
    fill_directed = 1'b1;
    fill_valid = 1'b0;
    source.push_back(uniform_halfwave(20'h80736, 12'h033, 7'h36));
    id = {3'd6, stub_slot[6]};
    waited = 0;
    while (!outstanding[id] && waited < 40) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (!outstanding[id]) begin
      $error("drop timing: no line request %0d taken", id);
      errors++;
    end
    dut.u_bank6.refuse_fills = 1'b1;
    bank_drops_allowed = 1'b1;
    answer_fill(id);
    drops++;
    time_drop(bank_delay);
    dut.u_bank6.refuse_fills = 1'b0;
    bank_drops_allowed = 1'b0;
    unheld_fill(id);
    time_drop(spine_delay);
    if (spine_delay != bank_delay) begin
      $error("drop timing: event_fill_drop %0d edges after a fill that the spine drops, %0d after one that a bank drops",
             spine_delay, bank_delay);
      errors++;
    end
    fill_directed = 1'b0;
    check_counters("drop timing");
    report("drop timing");
  endtask

  // +seed=N seeds this process and, at their first edge, the two port processes
  initial begin
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    rst_n = 1'b0;
    l1_reset = 1'b1;
    hw_valid = 1'b0;
    rec_ready = 1'b0;
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    cycle = 0;
    errors = 0;
    spacing = 0;
    idle_left = 0;
    measuring = 1'b0;
    valid_percent = 100;
    ready_percent = 100;
    miss_ready_percent = 100;
    bogus_fill_percent = 0;
    repeat (3) @(posedge clk);

    // sustained hits
    stream("uniform stream, one bank", 1, 1'b1, 1024, 1035);
    stream("uniform stream, any bank", 1, 1'b0, 1024, 1035);
    stream("four pairs, one bank", 4, 1'b1, 256, 1035);
    stream("four pairs, any bank", 4, 1'b0, 256, 1035);

    // back-pressure on every port, misses, unknown fills, empty masks
    reset_dut(3);
    clear_tallies();
    valid_percent = 60;
    ready_percent = 40;
    miss_ready_percent = 50;
    bogus_fill_percent = 1;
    random_traffic("random traffic", 1500, 8, 5);
    drain("random traffic");
    check_counters("random traffic");
    report("random traffic");

    // one half-wave every n cycles, so the ordering table drains to one entry as the next one arrives
    reset_dut(3);
    clear_tallies();
    valid_percent = 100;
    ready_percent = 100;
    miss_ready_percent = 100;
    bogus_fill_percent = 0;
    measuring = 1'b1;
    worst_latency = 0;
    for (int gap = 1; gap <= 14; gap++) begin
      spacing = gap;
      for (int index = 0; index < 30; index++) begin
        source.push_back(uniform_halfwave({2'b00, 15'($urandom), 3'($urandom)}, 12'($urandom), 7'(index)));
      end
      drain("spaced half-waves");
    end
    spacing = 0;
    measuring = 1'b0;
    // uncontended, a hit is accepted at edge 11, which leaves the one edge of margin to the limit
    if (worst_latency != 11) begin
      $error("spaced half-waves: hit latency %0d, expected 11", worst_latency);
      errors++;
    end
    check_counters("spaced half-waves");
    report("spaced half-waves");

    // every bank misses at once behind a stalled L1
    reset_dut(3);
    clear_tallies();
    valid_percent = 100;
    ready_percent = 100;
    miss_ready_percent = 0;
    bogus_fill_percent = 0;
    // bank 4 is the last served before the others arrive, so round robin must
    // turn to bank 5 next, where a fixed priority would take bank 0.
    foreach (burst_order[position]) begin
      int bank;
      logic [19:0] resources [4];
      logic [11:0] samplers [4];
      bank = burst_order[position];
      for (int pair = 0; pair < 4; pair++) begin
        resources[pair] = {2'b10, 4'(bank), 11'd0, 3'(bank)};
        samplers[pair] = 12'(bank);
      end
      source.push_back(pool_halfwave(resources, samplers, 1, 16'hFFFF, 7'(bank)));
    end
    repeat (60) @(posedge clk);
    if (dut.u_miss_arbiter.held != 8'hE3 || !dut.u_miss_arbiter.granted || !dut.u_miss_arbiter.head_valid
        || !dut.u_miss_arbiter.spare_valid || !miss_valid) begin
      $error("miss burst: buffered %b, granted %b, head %b, spare %b; expected five, one and both",
             dut.u_miss_arbiter.held, dut.u_miss_arbiter.granted, dut.u_miss_arbiter.head_valid, dut.u_miss_arbiter.spare_valid);
      errors++;
    end
    miss_ready_percent = 100;
    repeat (20) @(posedge clk);
    if (miss_banks.size() != 8) begin
      $error("miss burst: %0d line requests, expected 8", miss_banks.size());
      errors++;
    end else begin
      for (int index = 1; index < 8; index++) begin
        if (miss_banks[index] != (miss_banks[index - 1] + 1) % 8) begin
          $error("miss burst: bank %0d followed bank %0d", miss_banks[index], miss_banks[index - 1]);
          errors++;
        end
      end
    end
    drain("miss burst");
    check_counters("miss burst");
    report("miss burst");

    // Four fills back to back spend every credit. The L1 holds none of their IDs, so the spine
    // drops them all, and each credit must still come back two edges after its fill.
    reset_dut(3);
    clear_tallies();
    fill_directed = 1'b1;
    fill_valid = 1'b0;
    repeat (4) @(posedge clk);
    for (int index = 0; index < 4; index++) begin
      #1;
      offer_fill(5'(9 * index));
      fill_credits--;
      fills++;
      drops++;
      @(posedge clk);
    end
    #1;
    fill_valid = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    if (fill_credits != 4) begin
      $error("back-to-back fills: L1 holds %0d fill credits", fill_credits);
      errors++;
    end
    check_counters("back-to-back fills");
    fills_through_reset();
    fill_directed = 1'b0;
    drain("fills through reset");
    check_counters("fills through reset");
    report("fills through reset");

    // fills that come before the L1 has taken their line requests, and drops in a bank and in the spine
    early_fills();
    drop_timing();

    // reset in mid-traffic, then a half-wave in the first cycle after it
    reset_dut(3);
    clear_tallies();
    valid_percent = 90;
    ready_percent = 70;
    miss_ready_percent = 70;
    random_traffic("before reset", 300, 10, 0);
    repeat (150) @(posedge clk);
    reset_dut(5);
    clear_tallies();
    valid_percent = 100;
    source.push_back(uniform_halfwave(20'h00015, 12'h00A, 7'h55));
    repeat (2) @(posedge clk);
    #1;
    if (hw_ready !== 1'b0) begin
      $error("hw_ready before the core leaves reset");
      errors++;
    end
    @(posedge clk);
    #1;
    if (hw_ready !== 1'b1 || hw_valid !== 1'b1) begin
      $error("half-wave not accepted in the first cycle after reset");
      errors++;
    end
    drain("after reset");
    check_counters("after reset");
    report("after reset");

    if (errors == 0) begin
      $display("spine unit bench: all checks passed");
    end else begin
      $error("spine unit bench: %0d errors", errors);
    end
    $finish;
  end

endmodule
