module dsu_miss_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ports_enable,
  input  logic [7:0]      bank_miss_valid,
  input  logic [7:0]      bank_miss_sampler,
  input  logic [7:0][19:0] bank_miss_handle,
  input  logic [7:0][1:0] bank_miss_index,
  output logic [7:0]      bank_miss_credit,
  input  logic [47:0]     resource_base,
  input  logic [47:0]     sampler_base,
  output logic            busy,
  output logic            miss_valid,
  input  logic            miss_ready,
  output logic [47:0]     miss_addr,
  output logic [4:0]      miss_id,
  output logic            request_taken,
  output logic [4:0]      request_taken_id,
  output logic            event_resource_miss,
  output logic            event_sampler_miss
);

  // one buffered request per bank
  logic [7:0]       held;
  logic [7:0]       held_sampler;
  logic [19:0]      held_handle [8];
  logic [1:0]       held_index [8];

  // round robin
  logic [7:0]       above_last;
  logic [7:0]       preferred;
  logic [7:0]       grant;
  logic [2:0]       grant_bank;
  logic             load;
  logic             grant_sampler;
  logic [19:0]      grant_handle;
  logic [1:0]       grant_index;

  // granted request, then the address
  logic             granted;
  logic             granted_sampler;
  logic [19:0]      granted_handle;
  logic [4:0]       granted_id;
  logic             advance;
  logic [47:0]      base;
  logic [47:0]      offset;
  logic [47:0]      address;

  // output queue: the head drives the ports, the spare waits behind it
  logic             head_valid;
  logic             head_sampler;
  logic [47:0]      head_address;
  logic [4:0]       head_id;
  logic             head_free;
  logic             head_load;
  logic             head_valid_next;
  logic             spare_valid;
  logic             spare_sampler;
  logic [47:0]      spare_address;
  logic [4:0]       spare_id;
  logic             spare_valid_next;
  logic             room;
  logic             ready_seen;
  logic             offered;
  logic             sent;

  assign preferred = held & above_last;

  always_comb begin
    if (preferred != 8'd0) begin
      grant = preferred & (~preferred + 8'd1);
    end else begin
      grant = held & (~held + 8'd1);
    end
  end

  always_comb begin
    grant_bank = 3'd0;
    grant_sampler = 1'b0;
    grant_handle = 20'd0;
    grant_index = 2'd0;
    for (int bank = 0; bank < 8; bank++) begin
      grant_bank = grant_bank | ({3{grant[bank]}} & bank[2:0]);
      grant_sampler = grant_sampler | (grant[bank] & held_sampler[bank]);
      grant_handle = grant_handle | ({20{grant[bank]}} & held_handle[bank]);
      grant_index = grant_index | ({2{grant[bank]}} & held_index[bank]);
    end
  end

  assign advance = granted && room;
  assign load = held != 8'd0 && (!granted || advance);
  // The L1's ready arrives at the end of the wire across the compute unit, so it goes straight
  // to a flip-flop, and a transfer is seen in the cycle after it. The head is withdrawn for that
  // cycle, which allows one line request every other cycle. No request is offered from the
  // moment rst_n asserts.
  always_ff @(posedge clk) begin
    ready_seen <= miss_ready;
  end

  assign sent = ready_seen && offered;
  assign miss_valid = head_valid & ~sent & ports_enable;
  assign head_free = !head_valid || sent;
  assign head_load = head_free && (spare_valid || advance);

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[bank] <= 1'b0;
      end else if (bank_miss_valid[bank]) begin
        held[bank] <= 1'b1;
      end else if (load && grant[bank]) begin
        held[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_miss_valid[bank]) begin
        held_sampler[bank] <= bank_miss_sampler[bank];
        held_handle[bank] <= bank_miss_handle[bank];
        held_index[bank] <= bank_miss_index[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= 8'd0;
      bank_miss_credit <= 8'd0;
      granted <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      room <= 1'b1;
      offered <= 1'b0;
      event_resource_miss <= 1'b0;
      event_sampler_miss <= 1'b0;
    end else begin
      bank_miss_credit <= load ? grant : 8'd0;
      if (load) begin
        above_last <= ~(grant | (grant - 8'd1));
        granted <= 1'b1;
      end else if (advance) begin
        granted <= 1'b0;
      end
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      offered <= miss_valid;
      room <= !(head_valid_next && spare_valid_next);
      event_resource_miss <= sent && !head_sampler;
      event_sampler_miss <= sent && head_sampler;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      granted_sampler <= grant_sampler;
      granted_handle <= grant_handle;
      granted_id <= {grant_bank, grant_index};
    end
  end

  // descriptors are 32 bytes, and a line holds two 16-byte sampler states
  always_comb begin
    if (granted_sampler) begin
      base = sampler_base;
      offset = {24'd0, granted_handle[19:1], 5'd0};
    end else begin
      base = resource_base;
      offset = {23'd0, granted_handle, 5'd0};
    end
  end

  assign address = base + offset;

  // queue occupancy, the spare ahead of a new request
  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (head_free) begin
      head_valid_next = spare_valid || advance;
      spare_valid_next = 1'b0;
    end else if (advance) begin
      spare_valid_next = 1'b1;
    end
  end

  // spare, written only behind a waiting head
  always_ff @(posedge clk) begin
    if (advance && head_valid) begin
      spare_address <= address;
      spare_id <= granted_id;
      spare_sampler <= granted_sampler;
    end
  end

  // the head drives the ports
  always_ff @(posedge clk) begin
    if (head_load) begin
      if (spare_valid) begin
        head_address <= spare_address;
        head_id <= spare_id;
        head_sampler <= spare_sampler;
      end else begin
        head_address <= address;
        head_id <= granted_id;
        head_sampler <= granted_sampler;
      end
    end
  end

  assign miss_addr = head_address;
  assign miss_id = head_id;

  // the request that the L1 took at the last edge, for the fill path's record of what the L1 holds
  assign request_taken = sent;
  assign request_taken_id = head_id;

  assign busy = held != 8'd0 || granted || head_valid;

endmodule
