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
  output logic            event_resource_miss,
  output logic            event_sampler_miss
);

  logic            out_valid;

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

  // output queue
  logic [47:0]      out_addr [2];
  logic [4:0]       out_id [2];
  logic [1:0]       out_sampler;
  logic [1:0]       out_write;
  logic [1:0]       out_read;
  logic [1:0]       out_count;
  logic [1:0]       out_count_next;
  logic             out_room;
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

  assign advance = granted && out_room;
  assign load = held != 8'd0 && (!granted || advance);
  // no request is offered from the moment rst_n asserts
  assign miss_valid = out_valid & ports_enable;
  assign sent = miss_valid && miss_ready;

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
      out_write <= 2'b01;
      out_read <= 2'b01;
      out_count <= 2'd0;
      out_room <= 1'b1;
      out_valid <= 1'b0;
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
      if (advance) begin
        out_write <= {out_write[0], out_write[1]};
      end
      if (sent) begin
        out_read <= {out_read[0], out_read[1]};
      end
      out_count <= out_count_next;
      out_room <= out_count_next != 2'd2;
      out_valid <= out_count_next != 2'd0;
      event_resource_miss <= sent && (out_read & out_sampler) == 2'd0;
      event_sampler_miss <= sent && (out_read & out_sampler) != 2'd0;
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

  always_comb begin
    out_count_next = out_count;
    if (advance && !sent) begin
      out_count_next = out_count + 2'd1;
    end else if (sent && !advance) begin
      out_count_next = out_count - 2'd1;
    end
  end

  // two entries with a registered room flag, so miss_ready moves only the
  // read side and never reaches the grant or the adder.
  for (genvar index = 0; index < 2; index++) begin : g_out
    always_ff @(posedge clk) begin
      if (advance && out_write[index]) begin
        out_addr[index] <= base + offset;
        out_id[index] <= granted_id;
        out_sampler[index] <= granted_sampler;
      end
    end
  end

  assign miss_addr = out_read[0] ? out_addr[0] : out_addr[1];
  assign miss_id = out_read[0] ? out_id[0] : out_id[1];

  assign busy = held != 8'd0 || granted || out_count != 2'd0;

endmodule
