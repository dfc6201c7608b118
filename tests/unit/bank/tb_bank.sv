module tb_bank;

  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic [19:0]  req_resource;
  logic [11:0]  req_sampler;
  logic [15:0]  req_lanes;
  logic [6:0]   req_tag;
  logic         req_last;
  logic         req_credit;
  logic         rec_announce;
  logic         rec_take;
  logic [281:0] rec_data;
  logic         miss_valid;
  logic         miss_sampler;
  logic [19:0]  miss_handle;
  logic [1:0]   miss_index;
  logic         miss_credit;
  logic         fill_valid;
  logic [1:0]   fill_index;
  logic [255:0] fill_data;
  logic         fill_dropped;
  logic         inv_clear;
  logic         inv_idle;
  logic         bist_start;
  logic         bist_busy;
  logic [4:0]   bist_fail;
  logic [1:0]   scan_out;

  dsu_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_resource (req_resource),
    .req_sampler  (req_sampler),
    .req_lanes    (req_lanes),
    .req_tag      (req_tag),
    .req_last     (req_last),
    .req_credit   (req_credit),
    .rec_announce (rec_announce),
    .rec_take     (rec_take),
    .rec_data     (rec_data),
    .miss_valid   (miss_valid),
    .miss_sampler (miss_sampler),
    .miss_handle  (miss_handle),
    .miss_index   (miss_index),
    .miss_credit  (miss_credit),
    .fill_valid   (fill_valid),
    .fill_index   (fill_index),
    .fill_data    (fill_data),
    .fill_dropped (fill_dropped),
    .inv_clear    (inv_clear),
    .inv_idle     (inv_idle),
    .bist_start   (bist_start),
    .bist_busy    (bist_busy),
    .bist_fail    (bist_fail)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // heap contents
  function automatic logic [255:0] descriptor_of(input logic [19:0] handle);
    logic [31:0] seed;
    logic [255:0] value;
    seed = {12'h5a3, handle} ^ 32'h9e37_79b9;
    for (int word = 0; word < 8; word++) begin
      seed = seed * 32'd1_664_525 + 32'd1_013_904_223;
      value[32*word +: 32] = seed;
    end
    value[48] = 1'b1;
    return value;
  endfunction

  function automatic logic [127:0] state_of(input logic [11:0] handle);
    logic [31:0] seed;
    logic [127:0] value;
    seed = {20'hc1f0e, handle};
    for (int word = 0; word < 4; word++) begin
      seed = seed * 32'd22_695_477 + 32'd1;
      value[32*word +: 32] = seed;
    end
    value[0] = 1'b1;
    return value;
  endfunction

  // reference records from a second decoder, fed when a partition is sent
  logic         reference_valid;
  logic [255:0] reference_descriptor;
  logic [127:0] reference_sampler;
  logic [23:0]  reference_header;
  logic         reference_out_valid;
  logic [281:0] reference_record;

  bank_decoder u_reference (
    .clk           (clk),
    .rst_n         (1'b1),
    .advance       (1'b1),
    .in_valid      (reference_valid),
    .in_descriptor (reference_descriptor),
    .in_sampler    (reference_sampler),
    .in_header     (reference_header),
    .out_valid     (reference_out_valid),
    .out_record    (reference_record)
  );

  logic [281:0] expected [$];
  int           errors;
  int           checked;
  int           cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reference_out_valid) begin
      expected.push_back(reference_record);
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // spine side: request credits, partitions, announcements and takes
  typedef struct {
    logic [19:0] resource;
    logic [11:0] sampler;
  } partition_t;

  partition_t source [$];
  int credits;
  int announced;
  bit take_enable;
  bit taken;
  int take_count;
  int first_take;
  int last_take;
  int sent;

  always @(negedge clk) begin
    partition_t next;
    if (req_credit) begin
      credits++;
    end
    req_valid = 1'b0;
    reference_valid = 1'b0;
    if (rst_n && source.size() != 0 && credits > 0) begin
      next = source.pop_front();
      credits--;
      req_valid = 1'b1;
      req_resource = next.resource;
      req_sampler = next.sampler;
      req_lanes = 16'(sent * 40503 + 1);
      req_tag = 7'(sent);
      req_last = sent[0];
      reference_valid = 1'b1;
      reference_descriptor = descriptor_of(next.resource);
      reference_sampler = state_of(next.sampler);
      reference_header = {req_last, req_lanes, req_tag};
      sent++;
    end

    if (taken) begin
      if (expected.size() == 0) begin
        fail("record with none expected");
      end else begin
        if (rec_data !== expected[0]) begin
          fail($sformatf("record %0d: tag %0d lanes %h differs from the reference", checked, rec_data[6:0], rec_data[22:7]));
        end
        void'(expected.pop_front());
      end
      checked++;
    end
    announced += rec_announce;
    rec_take = take_enable && announced > 0 && $urandom_range(99, 0) < take_percent;
    taken = rec_take;
    if (rec_take) begin
      announced--;
      if (take_count == 0) begin
        first_take = cycle;
      end
      last_take = cycle;
      take_count++;
    end
  end

  task automatic send(input logic [19:0] resource, input logic [11:0] sampler);
    partition_t next;
    next.resource = resource;
    next.sampler = sampler;
    source.push_back(next);
  endtask

  // handle of resource set and tag in this bank (bank bits zero)
  function automatic logic [19:0] resource_handle(input int set, input int tag);
    return {12'(tag), 5'(set), 3'd0};
  endfunction

  function automatic logic [11:0] sampler_handle(input int set, input int tag);
    return {7'(tag), 5'(set)};
  endfunction

  // l1: line requests, miss credit, fills
  typedef struct {
    bit          sampler;
    logic [19:0] handle;
    logic [1:0]  index;
    int          due;
  } line_request_t;

  line_request_t outstanding [$];
  int  fill_latency;
  int  fill_jitter;
  int  fill_spacing;
  int  last_due;
  int  take_percent;
  int  queue_depth;
  int  line_requests;
  int  dropped;
  bit  corrupt_once;
  logic [19:0] held_handle;
  bit  held_sampler;
  bit  hold_enable;
  int  credit_due;
  bit  bogus_pending;
  logic [1:0] bogus_index;
  bit  credit_hold;
  int  early_due;
  logic [1:0] early_index;
  logic [255:0] early_data;

  function automatic logic [255:0] line_of(input line_request_t request);
    logic [11:0] even;
    if (!request.sampler) begin
      return descriptor_of(request.handle);
    end
    even = {request.handle[11:1], 1'b0};
    return {state_of(even | 12'd1), state_of(even)};
  endfunction

  always @(negedge clk) begin
    line_request_t request;
    miss_credit = 1'b0;
    fill_valid = 1'b0;
    if (!rst_n) begin
      outstanding.delete();
      credit_due = 0;
    end else begin
      if (fill_dropped) begin
        dropped++;
      end
      if (miss_valid) begin
        request.sampler = miss_sampler;
        request.handle = miss_handle;
        request.index = miss_index;
        request.due = cycle + fill_latency + $urandom_range(fill_jitter, 0);
        if (request.due < last_due + fill_spacing) begin
          request.due = last_due + fill_spacing;
        end
        last_due = request.due;
        foreach (outstanding[i]) begin
          if (outstanding[i].index == miss_index) begin
            fail($sformatf("line request index %0d reused before its fill", miss_index));
          end
        end
        outstanding.push_back(request);
        line_requests++;
        credit_due = cycle + 2;
      end
      if (credit_due != 0 && cycle >= credit_due && !credit_hold) begin
        miss_credit = 1'b1;
        credit_due = 0;
      end
      if (bogus_pending) begin
        fill_valid = 1'b1;
        fill_index = bogus_index;
        fill_data = '1;
        bogus_pending = 1'b0;
      end
      if (early_due >= 0 && cycle == early_due) begin
        fill_valid = 1'b1;
        fill_index = early_index;
        fill_data = early_data;
        early_due = -1;
      end
      foreach (outstanding[i]) begin
        if (!fill_valid && cycle >= outstanding[i].due
            && !(hold_enable && outstanding[i].handle == held_handle && outstanding[i].sampler == held_sampler)) begin
          fill_valid = 1'b1;
          fill_index = outstanding[i].index;
          fill_data = line_of(outstanding[i]);
          if (corrupt_once) begin
            fill_data[100] = !fill_data[100];
            corrupt_once = 1'b0;
          end
          outstanding.delete(i);
        end
      end
    end
  end

  task automatic bogus_fill(input logic [1:0] index);
    bogus_index = index;
    bogus_pending = 1'b1;
    wait_cycles(2);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(input string name);
    int limit;
    limit = 0;
    wait_cycles(2);
    while ((source.size() != 0 || expected.size() != 0 || !inv_idle || announced != 0 || req_valid) && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
    if (limit >= 20000) begin
      fail($sformatf("%s: bank did not drain, %0d records missing", name, expected.size()));
      expected.delete();
    end
  endtask

  task automatic reset_bank();
    @(negedge clk);
    rst_n = 1'b0;
    source.delete();
    inv_clear = 1'b0;
    bist_start = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    credits = 4;
    announced = 0;
    expected.delete();
    take_count = 0;
  endtask

  // inv_idle at the ports
  // inv_idle is registered, so the value seen at an edge is judged against the partitions
  // written up to the edge before and the records taken up to the edge before that, and
  // against a fill taken two edges before.
  int partitions_held;
  bit take_before;
  bit fill_before;
  bit fill_two_before;

  always @(posedge clk) begin
    if (!rst_n) begin
      partitions_held = 0;
      take_before = 1'b0;
      fill_before = 1'b0;
      fill_two_before = 1'b0;
    end else begin
      if (inv_idle && partitions_held > 0) begin
        fail($sformatf("inv_idle high with %0d partitions in the bank", partitions_held));
      end
      if (inv_idle && fill_two_before) begin
        fail("inv_idle high with a fill in the port register");
      end
      partitions_held = partitions_held + int'(req_valid) - int'(take_before);
      take_before = rec_take;
      fill_two_before = fill_before;
      fill_before = fill_valid;
    end
  end

  // internal events, so that each case is seen to reach the state it is written for
  int waits;
  int retries;
  int holds;
  int lost_reads;
  int forwards;
  int fills_in_hold;
  int send_cycle;

  always @(posedge clk) begin
    if (rst_n) begin
      waits += dut.u_tag_pipe.any_waiting;
      retries += dut.u_tag_pipe.issue_entry && dut.u_tag_pipe.entry_waiting[dut.u_tag_pipe.first_entry];
      holds += dut.hold;
      lost_reads += dut.u_tag_pipe.data_valid && !dut.u_tag_pipe.data_fresh;
      forwards += dut.u_tag_pipe.tag_valid && (dut.u_tag_pipe.resource_forward_here != 2'b00 || dut.u_tag_pipe.sampler_forward_here != 2'b00);
      fills_in_hold += dut.hold && dut.u_tag_pipe.fill_hit;
    end
    if (req_valid) begin
      send_cycle <= cycle;
    end
  end

  task automatic expect_event(input string name, input int count);
    if (count == 0) begin
      fail($sformatf("the case never reached: %s", name));
    end
  endtask

  // cases
  task automatic case_hits();
    int requests;
    for (int i = 0; i < 4; i++) begin
      send(resource_handle(i, 1), sampler_handle(i, 1));
    end
    drain("prime");
    requests = line_requests;
    take_count = 0;
    for (int i = 0; i < 64; i++) begin
      send(resource_handle(i % 4, 1), sampler_handle(i % 4, 1));
    end
    drain("hits");
    if (line_requests != requests) begin
      fail("hits made line requests");
    end
    if (last_take - first_take != 63) begin
      fail($sformatf("64 hits took %0d cycles from first to last record", last_take - first_take + 1));
    end

    // edge 3 to the output register at edge 9
    take_count = 0;
    send(resource_handle(2, 1), sampler_handle(2, 1));
    drain("single hit");
    if (first_take - send_cycle != 6) begin
      fail($sformatf("hit took %0d cycles from its request to its take, not 6", first_take - send_cycle));
    end
  endtask

  task automatic case_misses();
    int requests;
    requests = line_requests;
    for (int i = 0; i < 12; i++) begin
      send(resource_handle(i % 6 + 8, 2), sampler_handle(i % 4 + 8, 2));
    end
    drain("misses");
    if (line_requests - requests != 6 + 4) begin
      fail($sformatf("misses made %0d line requests, not 10", line_requests - requests));
    end
  endtask

  task automatic case_review_r1();
    logic [19:0] a;
    logic [19:0] b;
    logic [19:0] c;
    a = resource_handle(20, 1);
    b = resource_handle(20, 2);
    c = resource_handle(20, 3);
    send(a, sampler_handle(20, 1));
    send(b, sampler_handle(21, 1));
    drain("r1 prime");
    hold_enable = 1'b1;
    held_handle = {8'd0, sampler_handle(22, 2)};
    held_sampler = 1'b1;
    send(a, sampler_handle(22, 1));
    send(b, sampler_handle(22, 2));
    send(c, sampler_handle(20, 1));
    send(a, sampler_handle(21, 1));
    send(b, sampler_handle(20, 1));
    wait_cycles(80);
    hold_enable = 1'b0;
    drain("r1");
    expect_event("a partition waiting for a way", waits);
    expect_event("a waiting partition repeating its lookup", retries);
  endtask

  // the model's form of the same deadlock, with joins instead of sampler misses
  task automatic case_review_r1_joins();
    logic [11:0] x;
    x = sampler_handle(23, 1);
    send(resource_handle(23, 7), x);
    drain("r1 joins prime");
    hold_enable = 1'b1;
    held_handle = resource_handle(21, 2);
    held_sampler = 1'b0;
    send(resource_handle(21, 1), x);
    send(resource_handle(21, 2), x);
    send(resource_handle(21, 3), x);
    send(resource_handle(21, 2), x);
    send(resource_handle(21, 1), x);
    wait_cycles(80);
    hold_enable = 1'b0;
    drain("r1 joins");
  endtask

  task automatic case_review_r2();
    logic [19:0] a;
    logic [19:0] b;
    logic [19:0] c;
    int requests;
    a = resource_handle(25, 1);
    b = resource_handle(25, 2);
    c = resource_handle(25, 3);
    send(a, sampler_handle(25, 1));
    send(b, sampler_handle(25, 1));
    drain("r2 prime");
    requests = line_requests;
    send(c, sampler_handle(25, 1));
    send(a, sampler_handle(25, 1));
    drain("r2");
    if (line_requests - requests != 2) begin
      fail($sformatf("r2 made %0d line requests, not 2 (c, then a again)", line_requests - requests));
    end
  endtask

  task automatic case_same_line();
    int requests;
    requests = line_requests;
    send(resource_handle(26, 5), sampler_handle(26, 5));
    send(resource_handle(26, 5), sampler_handle(26, 5));
    send(resource_handle(26, 5), sampler_handle(26, 5));
    drain("same line");
    expect_event("a lookup taking a forwarded tag", forwards);
    if (line_requests - requests != 2) begin
      fail($sformatf("three lookups of one missing pair made %0d line requests, not 2", line_requests - requests));
    end
  endtask

  task automatic case_sampler_halves();
    send(resource_handle(1, 1), 12'h2a4);
    send(resource_handle(1, 1), 12'h2a5);
    drain("sampler halves");
  endtask

  task automatic case_unknown_fill();
    int dropped_before;
    dropped_before = dropped;
    bogus_fill(2'd3);
    send(resource_handle(27, 1), sampler_handle(27, 1));
    drain("unknown fill");
    bogus_fill(2'd0);
    bogus_fill(2'd1);
    wait_cycles(4);
    if (dropped - dropped_before != 3) begin
      fail($sformatf("%0d fills dropped, not 3", dropped - dropped_before));
    end
  endtask

  // one hit per queue entry, so that the first miss's record is the one that starts the hold
  task automatic case_queue_full();
    for (int i = 0; i < 4; i++) begin
      send(resource_handle(i + 12, 6), sampler_handle(i + 12, 6));
    end
    drain("queue full prime");
    take_enable = 1'b0;
    fill_spacing = 15;
    for (int i = 0; i < queue_depth; i++) begin
      send(resource_handle(i % 4 + 12, 6), sampler_handle(i % 4 + 12, 6));
    end
    send(resource_handle(12, 6), sampler_handle(16, 6));
    send(resource_handle(17, 6), sampler_handle(12, 6));
    send(resource_handle(18, 6), sampler_handle(13, 6));
    wait_cycles(90);

    // the entries and the decoder's output register hold every record announced
    if (announced != queue_depth + 1) begin
      fail($sformatf("%0d records announced with takes stopped, not %0d for %0d queue entries", announced, queue_depth + 1, queue_depth));
    end
    take_enable = 1'b1;
    fill_spacing = 0;
    drain("queue full");
    expect_event("the output queue holding the pipeline", holds);
    expect_event("a fill written while the pipeline holds", fills_in_hold);
    expect_event("a fill taking the descriptor macro from the data stage", lost_reads);
  endtask

  // a small pool of handles in few sets, fills out of order, takes at random
  task automatic case_random();
    int requests;
    fill_latency = 4;
    fill_jitter = 30;
    take_percent = 60;
    for (int i = 0; i < 400; i++) begin
      send(resource_handle($urandom_range(2, 0) + 4, $urandom_range(3, 0) + 40), sampler_handle($urandom_range(1, 0) + 4, $urandom_range(2, 0) + 40));
      if ($urandom_range(9, 0) == 0) begin
        wait_cycles($urandom_range(20, 0));
      end
    end
    drain("random");
    fill_latency = 12;
    fill_jitter = 0;
    take_percent = 100;
  endtask

  task automatic case_invalidate();
    int requests;
    drain("invalidate");
    @(negedge clk);
    inv_clear = 1'b1;
    @(negedge clk);
    inv_clear = 1'b0;
    wait_cycles(2);
    requests = line_requests;
    send(resource_handle(1, 1), sampler_handle(1, 1));
    drain("after invalidate");
    if (line_requests - requests != 2) begin
      fail("a cached pair still hit after the invalidate");
    end
  endtask

  // march c- through the bank's own wrappers, then the tags cleared and traffic again
  task automatic case_bist();
    int requests;
    drain("bist");
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    wait_cycles(2);
    if (!bist_busy) begin
      fail("bist did not start");
    end
    while (bist_busy) begin
      @(negedge clk);
    end
    if (bist_fail !== 5'd0) begin
      fail($sformatf("bist failed on clean memories: %b", bist_fail));
    end
    inv_clear = 1'b1;
    @(negedge clk);
    inv_clear = 1'b0;
    requests = line_requests;
    send(resource_handle(3, 1), sampler_handle(3, 1));
    drain("after bist");
    if (line_requests - requests != 2) begin
      fail("a pair hit in the march pattern after bist");
    end
  endtask

  task automatic case_reset();
    for (int i = 0; i < 6; i++) begin
      send(resource_handle(i + 10, 9), sampler_handle(i + 10, 9));
    end
    wait_cycles(6);
    reset_bank();
    send(resource_handle(10, 9), sampler_handle(10, 9));
    drain("after reset");
  endtask

  // a fill with the id of a line request that the l1 has not yet taken, in every cycle from
  // the partition's request on and to every slot; line requests are held off by keeping the
  // credit of the one before, whose line the slot still names. the fill is dropped or taken as
  // the answer of the request its id names: either way the record leaves with the reference
  // data, one of the two fills is dropped, and the lines cached before hit with their own data
  task automatic early_fill_once(input bit sampler_slot, input int offset, input int index, inout int early_dropped, inout int early_taken);
    string         name;
    logic [19:0]   resources [3];
    logic [11:0]   samplers [3];
    line_request_t line;
    int            requests;
    int            dropped_before;
    int            errors_before;
    int            request_cycle;
    int            limit;
    name = $sformatf("early fill at %0d cycles to slot %0d, %s line", offset, index, sampler_slot ? "sampler" : "resource");
    if (!sampler_slot) begin
      resources = '{resource_handle(28, 1), resource_handle(29, 1), resource_handle(30, 1)};
      samplers = '{sampler_handle(28, 1), sampler_handle(28, 1), sampler_handle(28, 1)};
    end else begin
      resources = '{resource_handle(28, 2), resource_handle(28, 2), resource_handle(28, 2)};
      samplers = '{sampler_handle(28, 2), sampler_handle(29, 2), sampler_handle(30, 3)};
    end
    line.sampler = sampler_slot;
    line.handle = sampler_slot ? {8'd0, samplers[2]} : resources[2];
    reset_bank();
    send(resources[0], samplers[0]);
    drain({name, ", first pair"});
    credit_hold = 1'b1;
    send(resources[1], samplers[1]);
    drain({name, ", second pair"});

    // the request is written at the negedge of cycle request_cycle, the fill offset cycles later
    requests = line_requests;
    dropped_before = dropped;
    errors_before = errors;
    @(posedge clk);
    #1;
    request_cycle = cycle;
    early_due = request_cycle + offset;
    early_index = 2'(index);
    early_data = line_of(line);
    send(resources[2], samplers[2]);
    wait_cycles(20);
    if (send_cycle != request_cycle || early_due != -1) begin
      fail($sformatf("%s: request at cycle %0d, not %0d, or fill not sent", name, send_cycle, request_cycle));
      early_due = -1;
    end
    if (line_requests != requests) begin
      fail($sformatf("%s: line request taken with its credit held", name));
    end
    if (dropped - dropped_before == 1) begin
      early_dropped++;
    end else begin
      early_taken++;
    end
    credit_hold = 1'b0;
    drain(name);
    if (errors != errors_before) begin
      // a record held for ever holds every one after it, until the next reset
      return;
    end
    limit = 0;
    while (outstanding.size() != 0 && limit < 200) begin
      @(negedge clk);
      limit++;
    end
    drain(name);
    if (line_requests - requests != 1) begin
      fail($sformatf("%s: %0d line requests, not 1", name, line_requests - requests));
    end
    if (dropped - dropped_before != 1) begin
      fail($sformatf("%s: %0d fills dropped, not one of the early fill and the answer", name, dropped - dropped_before));
    end

    // the lines cached before and the new one hit, with the reference data
    requests = line_requests;
    for (int i = 0; i < 3; i++) begin
      send(resources[i], samplers[i]);
    end
    drain({name, ", cached lines"});
    if (line_requests != requests) begin
      fail($sformatf("%s: %0d cached lines requested again", name, line_requests - requests));
    end
  endtask

  task automatic case_early_fill();
    int early_dropped;
    int early_taken;
    for (int kind = 0; kind < 2; kind++) begin
      early_dropped = 0;
      early_taken = 0;
      for (int offset = 0; offset <= 12; offset++) begin
        for (int index = 0; index < 4; index++) begin
          early_fill_once(kind[0], offset, index, early_dropped, early_taken);
        end
      end
      expect_event(kind == 0 ? "an early fill to a resource line dropped" : "an early fill to a sampler line dropped", early_dropped);
      expect_event(kind == 0 ? "an early fill to a resource line taken as its answer" : "an early fill to a sampler line taken as its answer", early_taken);
    end
    credit_hold = 1'b0;
  endtask

  initial begin
    string name;
    int seed;
    errors = 0;
    waits = 0;
    retries = 0;
    holds = 0;
    lost_reads = 0;
    forwards = 0;
    fills_in_hold = 0;
    checked = 0;
    cycle = 0;
    sent = 0;
    credits = 4;
    announced = 0;
    take_enable = 1'b1;
    taken = 1'b0;
    fill_latency = 12;
    fill_jitter = 0;
    fill_spacing = 0;
    last_due = 0;
    take_percent = 100;
    line_requests = 0;
    dropped = 0;
    hold_enable = 1'b0;
    corrupt_once = $test$plusargs("corrupt");
    credit_due = 0;
    bogus_pending = 1'b0;
    bogus_index = '0;
    credit_hold = 1'b0;
    early_due = -1;
    early_index = '0;
    early_data = '0;
    req_valid = 1'b0;
    req_resource = '0;
    req_sampler = '0;
    req_lanes = '0;
    req_tag = '0;
    req_last = 1'b0;
    rec_take = 1'b0;
    reference_valid = 1'b0;
    reference_descriptor = '0;
    reference_sampler = '0;
    reference_header = '0;
    miss_credit = 1'b0;
    fill_valid = 1'b0;
    fill_index = '0;
    fill_data = '0;
    inv_clear = 1'b0;
    bist_start = 1'b0;
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;

    if ($value$plusargs("seed=%d", seed)) begin
      process::self().srandom(seed);
    end
    if (!$value$plusargs("queue_depth=%d", queue_depth)) begin
      queue_depth = 6;
    end
    if (!$value$plusargs("case=%s", name)) begin
      name = "all";
    end
    if (name == "all" || name == "hits") case_hits();
    if (name == "all" || name == "misses") case_misses();
    if (name == "all" || name == "review_r1") case_review_r1();
    if (name == "all" || name == "review_r1_joins") case_review_r1_joins();
    if (name == "all" || name == "review_r2") case_review_r2();
    if (name == "all" || name == "same_line") case_same_line();
    if (name == "all" || name == "sampler_halves") case_sampler_halves();
    if (name == "all" || name == "unknown_fill") case_unknown_fill();
    if (name == "all" || name == "queue_full") case_queue_full();
    if (name == "all" || name == "random") case_random();
    if (name == "all" || name == "invalidate") case_invalidate();
    if (name == "all" || name == "bist") case_bist();
    if (name == "all" || name == "reset") case_reset();
    if (name == "all" || name == "early_fill") case_early_fill();
    drain("end");

    if (checked == 0) begin
      fail("no record was checked");
    end
    $display("tb_bank: %0d passed, %0d failed", checked, errors);
    if (errors != 0) begin
      $fatal(1, "tb_bank failed");
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("tb_bank: 0 passed, 1 failed");
    $fatal(1, "tb_bank timed out");
  end

endmodule
