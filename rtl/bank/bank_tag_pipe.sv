module bank_tag_pipe (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  input  logic [55:0] request,
  output logic        request_pop,

  output logic        tag_read,
  output logic [4:0]  resource_read_set,
  output logic [4:0]  sampler_read_set,
  input  logic [11:0] resource_way0_tag,
  input  logic [11:0] resource_way1_tag,
  input  logic [6:0]  sampler_way0_tag,
  input  logic [6:0]  sampler_way1_tag,
  output logic        resource_tag_write,
  output logic [4:0]  resource_write_set,
  output logic [45:0] resource_tag_data,
  output logic [45:0] resource_tag_mask,
  output logic        sampler_tag_write,
  output logic [4:0]  sampler_write_set,
  output logic [45:0] sampler_tag_data,
  output logic [45:0] sampler_tag_mask,

  output logic        descriptor_enable,
  output logic        descriptor_write,
  output logic [5:0]  descriptor_address,
  output logic        state_read,
  output logic [5:0]  state_read_address,
  output logic        state_write,
  output logic [5:0]  state_write_address,
  output logic        state_upper,

  input  logic        hold,
  output logic        data_load,
  output logic [23:0] data_header,

  output logic        miss_valid,
  output logic        miss_sampler,
  output logic [19:0] miss_handle,
  output logic [1:0]  miss_index,
  input  logic        miss_credit,

  input  logic        fill_valid,
  input  logic [1:0]  fill_index,
  output logic        fill_dropped,

  input  logic        inv_clear,
  output logic        idle
);

  // port registers
  logic       fill_valid_q;
  logic [1:0] fill_index_q;
  logic       miss_credit_q;
  logic       inv_clear_q;

  // fill decode
  logic       fill_hit;
  logic       fill_sampler;
  logic [4:0] fill_set;
  logic [5:0] fill_address;
  logic       fill_descriptor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
      miss_credit_q <= 1'b0;
      inv_clear_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
      miss_credit_q <= miss_credit;
      inv_clear_q <= inv_clear;
    end
  end

  always_ff @(posedge clk) begin
    fill_index_q <= fill_index;
  end

  // valid, pending and lru bits, indexed {set, way}
  logic [63:0] resource_valid;
  logic [63:0] resource_pending;
  logic [31:0] resource_lru;
  logic [63:0] sampler_valid;
  logic [63:0] sampler_pending;
  logic [31:0] sampler_lru;

  // tag stage
  logic        tag_valid;
  logic        tag_queued;
  logic        tag_retry;
  logic [55:0] tag_request;

  logic [4:0]  lookup_resource_set;
  logic [11:0] lookup_resource_tag;
  logic [4:0]  lookup_sampler_set;
  logic [6:0]  lookup_sampler_tag;

  assign lookup_resource_set = tag_request[7:3];
  assign lookup_resource_tag = tag_request[19:8];
  assign lookup_sampler_set = tag_request[24:20];
  assign lookup_sampler_tag = tag_request[31:25];

  // miss queue
  logic [55:0] entry_request [4];
  logic [3:0]  entry_valid;
  logic [3:0]  entry_waiting;
  logic [3:0]  entry_resource_way;
  logic [3:0]  entry_sampler_way;
  logic [3:0]  entry_ready;
  logic [3:0]  entry_resource_filling;
  logic [3:0]  entry_sampler_filling;
  logic [1:0]  head;
  logic [1:0]  tail;

  // line request slots: a slot is reserved at its allocation edge, which keeps the allocator
  // off it, and busy from the next edge, when its handle, way and kind are written; fills read
  // only busy slots, so that every reader of a slot's fields sees them written
  logic [3:0]  slot_reserved;
  logic [3:0]  slot_busy;
  logic [3:0]  slot_sampler;
  logic [3:0]  slot_way;
  logic [19:0] slot_handle [4];

  // pins in the tag stage's sets
  logic [1:0] resource_pinned;
  logic [1:0] sampler_pinned;

  always_comb begin
    resource_pinned = 2'b00;
    sampler_pinned = 2'b00;
    for (int e = 0; e < 4; e++) begin
      if (entry_valid[e] && !entry_waiting[e] && entry_request[e][7:3] == lookup_resource_set) begin
        resource_pinned[entry_resource_way[e]] = 1'b1;
      end
      if (entry_valid[e] && !entry_waiting[e] && entry_request[e][24:20] == lookup_sampler_set) begin
        sampler_pinned[entry_sampler_way[e]] = 1'b1;
      end
    end
  end

  assign entry_ready = ~entry_resource_filling & ~entry_sampler_filling;

  // tag forwarding
  logic        resource_forward_valid;
  logic [4:0]  resource_forward_set;
  logic        resource_forward_way;
  logic [11:0] resource_forward_tag;
  logic        sampler_forward_valid;
  logic [4:0]  sampler_forward_set;
  logic        sampler_forward_way;
  logic [6:0]  sampler_forward_tag;
  logic [1:0]  resource_forward_here;
  logic [1:0]  sampler_forward_here;

  always_comb begin
    resource_forward_here = 2'b00;
    sampler_forward_here = 2'b00;
    if (resource_forward_valid && resource_forward_set == lookup_resource_set) begin
      resource_forward_here[resource_forward_way] = 1'b1;
    end
    if (sampler_forward_valid && sampler_forward_set == lookup_sampler_set) begin
      sampler_forward_here[sampler_forward_way] = 1'b1;
    end
  end

  // compare
  logic resource_hit;
  logic resource_miss;
  logic resource_found;
  logic resource_way;
  logic sampler_hit;
  logic sampler_miss;
  logic sampler_found;
  logic sampler_way;

  bank_tag_compare #(.TAG_BITS(12)) u_resource_compare (
    .way0_tag      (resource_way0_tag),
    .way1_tag      (resource_way1_tag),
    .lookup_tag    (lookup_resource_tag),
    .forward_here  (resource_forward_here),
    .forward_equal (resource_forward_tag == lookup_resource_tag),
    .way_valid     (resource_valid[{lookup_resource_set, 1'b0} +: 2]),
    .way_pending   (resource_pending[{lookup_resource_set, 1'b0} +: 2]),
    .way_pinned    (resource_pinned),
    .lru           (resource_lru[lookup_resource_set]),
    .hit           (resource_hit),
    .miss          (resource_miss),
    .found         (resource_found),
    .way           (resource_way)
  );

  bank_tag_compare #(.TAG_BITS(7)) u_sampler_compare (
    .way0_tag      (sampler_way0_tag),
    .way1_tag      (sampler_way1_tag),
    .lookup_tag    (lookup_sampler_tag),
    .forward_here  (sampler_forward_here),
    .forward_equal (sampler_forward_tag == lookup_sampler_tag),
    .way_valid     (sampler_valid[{lookup_sampler_set, 1'b0} +: 2]),
    .way_pending   (sampler_pending[{lookup_sampler_set, 1'b0} +: 2]),
    .way_pinned    (sampler_pinned),
    .lru           (sampler_lru[lookup_sampler_set]),
    .hit           (sampler_hit),
    .miss          (sampler_miss),
    .found         (sampler_found),
    .way           (sampler_way)
  );

  // free slots
  logic       first_free_valid;
  logic [1:0] first_free;
  logic       second_free_valid;
  logic [1:0] second_free;

  always_comb begin
    first_free_valid = 1'b0;
    first_free = 2'd0;
    second_free_valid = 1'b0;
    second_free = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (!slot_reserved[s]) begin
        second_free_valid = first_free_valid;
        second_free = first_free;
        first_free_valid = 1'b1;
        first_free = 2'(s);
      end
    end
  end

  // data stage
  logic       data_valid;
  logic       data_fresh;
  logic [5:0] data_resource_address;
  logic [5:0] data_sampler_address;

  // decision
  logic ways_ok;
  logic slots_ok;
  logic can_allocate;
  logic all_hit;
  logic record;
  logic data_advance;
  logic data_ready;
  logic tag_advance;
  logic do_record;
  logic do_push;
  logic do_pop;
  logic do_update_head;
  logic allocate_resource;
  logic allocate_sampler;
  logic touch;
  logic [1:0] resource_slot;
  logic [1:0] sampler_slot;

  assign ways_ok = (!resource_miss || resource_found) && (!sampler_miss || sampler_found);
  assign slots_ok = (resource_miss && sampler_miss) ? second_free_valid : (first_free_valid || !(resource_miss || sampler_miss));
  assign can_allocate = ways_ok && slots_ok;
  assign all_hit = resource_hit && sampler_hit;
  assign record = all_hit && (tag_queued || entry_valid == 4'd0);

  assign data_ready = !data_valid || data_advance;
  assign tag_advance = tag_valid && data_ready;

  assign do_record = tag_advance && record;
  assign do_push = tag_advance && !tag_queued && !record;
  assign do_pop = tag_advance && tag_queued && record;
  assign do_update_head = tag_advance && tag_queued && !record && can_allocate;
  assign allocate_resource = tag_advance && !record && can_allocate && resource_miss;
  assign allocate_sampler = tag_advance && !record && can_allocate && sampler_miss;
  assign touch = tag_advance && can_allocate;
  assign resource_slot = first_free;
  assign sampler_slot = resource_miss ? second_free : first_free;

  // issue: replays first, then the FIFO
  logic [1:0]  first_entry;
  logic        tag_free;
  logic        issue_entry;
  logic        issue_lookup;
  logic        any_waiting;
  logic [2:0]  occupied;
  logic [55:0] next_request;

  assign tag_free = !tag_valid || tag_advance;
  assign first_entry = (tag_valid && tag_queued && !tag_retry) ? head + 2'd1 : head;
  assign issue_entry = tag_free && !(tag_valid && tag_retry) && entry_valid[first_entry] && (entry_waiting[first_entry] || entry_ready[first_entry]);
  assign any_waiting = |(entry_valid & entry_waiting);

  always_comb begin
    occupied = {2'd0, tag_valid && !tag_queued};
    for (int e = 0; e < 4; e++) begin
      occupied = occupied + {2'd0, entry_valid[e]};
    end
  end

  assign issue_lookup = tag_free && !issue_entry && request_valid && !any_waiting && occupied < 3'd4;
  assign request_pop = issue_lookup;

  always_comb begin
    if (issue_entry) begin
      next_request = entry_request[first_entry];
    end else if (issue_lookup) begin
      next_request = request;
    end else begin
      next_request = tag_request;
    end
  end

  // the tag stage reads its set again at every edge that it holds
  assign tag_read = issue_entry || issue_lookup || (tag_valid && !tag_advance);
  assign resource_read_set = next_request[7:3];
  assign sampler_read_set = next_request[24:20];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_queued <= 1'b0;
      tag_retry <= 1'b0;
    end else if (issue_entry) begin
      tag_valid <= 1'b1;
      tag_queued <= 1'b1;
      tag_retry <= entry_waiting[first_entry];
    end else if (issue_lookup) begin
      tag_valid <= 1'b1;
      tag_queued <= 1'b0;
      tag_retry <= 1'b0;
    end else if (tag_advance) begin
      tag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_entry || issue_lookup) begin
      tag_request <= next_request;
    end
  end

  // miss queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 4'd0;
      head <= 2'd0;
      tail <= 2'd0;
    end else begin
      if (do_push) begin
        entry_valid[tail] <= 1'b1;
        tail <= tail + 2'd1;
      end
      if (do_pop) begin
        entry_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
    end
  end

  // an entry waits for the fill of each way that is pending after this edge
  logic resource_filling;
  logic sampler_filling;
  logic resource_filled_now;
  logic sampler_filled_now;

  assign resource_filled_now = fill_hit && !fill_sampler && fill_address == {lookup_resource_set, resource_way};
  assign sampler_filled_now = fill_hit && fill_sampler && fill_address == {lookup_sampler_set, sampler_way};
  assign resource_filling = can_allocate && (resource_miss || (!resource_hit && !resource_filled_now));
  assign sampler_filling = can_allocate && (sampler_miss || (!sampler_hit && !sampler_filled_now));

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (fill_hit && !fill_sampler && fill_address == {entry_request[e][7:3], entry_resource_way[e]}) begin
        entry_resource_filling[e] <= 1'b0;
      end
      if (fill_hit && fill_sampler && fill_address == {entry_request[e][24:20], entry_sampler_way[e]}) begin
        entry_sampler_filling[e] <= 1'b0;
      end
    end
    if (do_push) begin
      entry_resource_filling[tail] <= resource_filling;
      entry_sampler_filling[tail] <= sampler_filling;
    end
    if (do_update_head) begin
      entry_resource_filling[head] <= resource_filling;
      entry_sampler_filling[head] <= sampler_filling;
    end
  end

  // the request is written at the tail for every lookup that leaves the tag
  // stage, queued or not, to keep the compare off its enable; the tail entry is
  // free whenever a lookup is in the tag stage
  always_ff @(posedge clk) begin
    if (tag_advance && !tag_queued) begin
      entry_request[tail] <= tag_request;
    end
  end

  always_ff @(posedge clk) begin
    if (do_push) begin
      entry_waiting[tail] <= !can_allocate;
      entry_resource_way[tail] <= resource_way;
      entry_sampler_way[tail] <= sampler_way;
    end
    if (do_update_head) begin
      entry_waiting[head] <= 1'b0;
      entry_resource_way[head] <= resource_way;
      entry_sampler_way[head] <= sampler_way;
    end
  end

  // fills
  assign fill_hit = fill_valid_q && slot_busy[fill_index_q];
  assign fill_sampler = slot_sampler[fill_index_q];
  assign fill_set = fill_sampler ? slot_handle[fill_index_q][4:0] : slot_handle[fill_index_q][7:3];
  assign fill_address = {fill_set, slot_way[fill_index_q]};
  assign fill_descriptor = fill_hit && !fill_sampler;

  assign state_write = fill_hit && fill_sampler;
  assign state_write_address = fill_address;
  assign state_upper = slot_handle[fill_index_q][0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_dropped <= 1'b0;
    end else begin
      fill_dropped <= fill_valid_q && !slot_busy[fill_index_q];
    end
  end

  // valid, pending and lru
  always_ff @(posedge clk) begin
    if (!rst_n || inv_clear_q) begin
      resource_valid <= 64'd0;
      resource_pending <= 64'd0;
      resource_lru <= 32'd0;
      sampler_valid <= 64'd0;
      sampler_pending <= 64'd0;
      sampler_lru <= 32'd0;
    end else begin
      if (fill_hit && !fill_sampler) begin
        resource_pending[fill_address] <= 1'b0;
      end
      if (fill_hit && fill_sampler) begin
        sampler_pending[fill_address] <= 1'b0;
      end
      if (allocate_resource) begin
        resource_valid[{lookup_resource_set, resource_way}] <= 1'b1;
        resource_pending[{lookup_resource_set, resource_way}] <= 1'b1;
      end
      if (allocate_sampler) begin
        sampler_valid[{lookup_sampler_set, sampler_way}] <= 1'b1;
        sampler_pending[{lookup_sampler_set, sampler_way}] <= 1'b1;
      end
      if (touch) begin
        resource_lru[lookup_resource_set] <= !resource_way;
        sampler_lru[lookup_sampler_set] <= !sampler_way;
      end
    end
  end

  // tag writes at allocation
  assign resource_tag_write = allocate_resource;
  assign resource_write_set = lookup_resource_set;
  assign resource_tag_data = {11'd0, lookup_resource_tag, 11'd0, lookup_resource_tag};
  assign resource_tag_mask = resource_way ? {{23{1'b1}}, 23'd0} : {23'd0, {23{1'b1}}};
  assign sampler_tag_write = allocate_sampler;
  assign sampler_write_set = lookup_sampler_set;
  assign sampler_tag_data = {16'd0, lookup_sampler_tag, 16'd0, lookup_sampler_tag};
  assign sampler_tag_mask = sampler_way ? {{23{1'b1}}, 23'd0} : {23'd0, {23{1'b1}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resource_forward_valid <= 1'b0;
      sampler_forward_valid <= 1'b0;
    end else begin
      resource_forward_valid <= allocate_resource;
      sampler_forward_valid <= allocate_sampler;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_resource) begin
      resource_forward_set <= lookup_resource_set;
      resource_forward_way <= resource_way;
      resource_forward_tag <= lookup_resource_tag;
    end
    if (allocate_sampler) begin
      sampler_forward_set <= lookup_sampler_set;
      sampler_forward_way <= sampler_way;
      sampler_forward_tag <= lookup_sampler_tag;
    end
  end

  // slots
  logic [1:0] send_slot [4];
  logic [1:0] send_head;
  logic [1:0] send_tail;
  logic [2:0] send_count;
  logic       credit;
  logic       send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_reserved <= 4'd0;
    end else begin
      if (fill_hit) begin
        slot_reserved[fill_index_q] <= 1'b0;
      end
      if (allocate_resource) begin
        slot_reserved[resource_slot] <= 1'b1;
      end
      if (allocate_sampler) begin
        slot_reserved[sampler_slot] <= 1'b1;
      end
    end
  end

  // the allocation is registered before it fills in its slots and the send
  // queue, to keep that work out of the compare cycle; the reservations are made at once,
  // and a slot turns busy with its fields
  logic        requested_resource;
  logic        requested_sampler;
  logic [1:0]  requested_resource_slot;
  logic [1:0]  requested_sampler_slot;
  logic        requested_resource_way;
  logic        requested_sampler_way;
  logic [31:0] requested_handles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested_resource <= 1'b0;
      requested_sampler <= 1'b0;
    end else begin
      requested_resource <= allocate_resource;
      requested_sampler <= allocate_sampler;
    end
  end

  always_ff @(posedge clk) begin
    requested_resource_slot <= resource_slot;
    requested_sampler_slot <= sampler_slot;
    requested_resource_way <= resource_way;
    requested_sampler_way <= sampler_way;
    requested_handles <= tag_request[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 4'd0;
    end else begin
      if (fill_hit) begin
        slot_busy[fill_index_q] <= 1'b0;
      end
      if (requested_resource) begin
        slot_busy[requested_resource_slot] <= 1'b1;
      end
      if (requested_sampler) begin
        slot_busy[requested_sampler_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (requested_resource) begin
      slot_sampler[requested_resource_slot] <= 1'b0;
      slot_way[requested_resource_slot] <= requested_resource_way;
      slot_handle[requested_resource_slot] <= requested_handles[19:0];
    end
    if (requested_sampler) begin
      slot_sampler[requested_sampler_slot] <= 1'b1;
      slot_way[requested_sampler_slot] <= requested_sampler_way;
      slot_handle[requested_sampler_slot] <= {8'd0, requested_handles[31:20]};
    end
  end

  // send queue, resource line first
  assign send = credit && (send_count != 3'd0);

  always_ff @(posedge clk) begin
    if (requested_resource) begin
      send_slot[send_tail] <= requested_resource_slot;
    end
    if (requested_sampler) begin
      send_slot[requested_resource ? send_tail + 2'd1 : send_tail] <= requested_sampler_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_head <= 2'd0;
      send_tail <= 2'd0;
      send_count <= 3'd0;
      credit <= 1'b1;
    end else begin
      send_tail <= send_tail + {1'b0, requested_resource} + {1'b0, requested_sampler};
      if (send) begin
        send_head <= send_head + 2'd1;
      end
      send_count <= send_count + {2'd0, requested_resource} + {2'd0, requested_sampler} - {2'd0, send};
      credit <= (credit && !send) || miss_credit_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      miss_index <= send_slot[send_head];
      miss_sampler <= slot_sampler[send_slot[send_head]];
      miss_handle <= slot_handle[send_slot[send_head]];
    end
  end

  // data stage
  logic       next_data_valid;
  logic [5:0] next_resource_address;
  logic [5:0] next_sampler_address;

  assign data_advance = data_valid && data_fresh && !hold;
  assign next_data_valid = do_record || (data_valid && !data_advance);
  assign next_resource_address = do_record ? {lookup_resource_set, resource_way} : data_resource_address;
  assign next_sampler_address = do_record ? {lookup_sampler_set, sampler_way} : data_sampler_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_fresh <= 1'b0;
    end else begin
      data_valid <= next_data_valid;
      data_fresh <= !fill_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    if (do_record) begin
      data_header <= tag_request[55:32];
      data_resource_address <= next_resource_address;
      data_sampler_address <= next_sampler_address;
    end
  end

  // the fill owns the descriptor macro; the data stage reads again after it
  assign descriptor_enable = fill_descriptor || next_data_valid;
  assign descriptor_write = fill_descriptor;
  assign descriptor_address = fill_descriptor ? fill_address : next_resource_address;
  assign state_read = next_data_valid;
  assign state_read_address = next_sampler_address;
  assign data_load = data_advance;

  assign idle = !tag_valid && !data_valid && entry_valid == 4'd0 && slot_reserved == 4'd0 && !requested_resource && !requested_sampler && send_count == 3'd0 && !fill_valid_q;

endmodule
