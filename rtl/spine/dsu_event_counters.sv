module dsu_event_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_toggle,
  input  logic [7:0]   events,
  output logic [255:0] counts
);

  logic             clear_seen;
  logic             clear;
  logic [7:0][15:0] low;
  logic [7:0][15:0] high;
  logic [7:0]       low_full;
  logic [7:0]       low_full_next;
  logic [7:0]       saturated;

  // clear request from the register interface, one core cycle per toggle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_toggle;
    end
  end

  assign clear = clear_toggle ^ clear_seen;

  // counters
  // each counter is split in halves so that no carry runs through 32 bits in one core
  // cycle. low_full is kept equal to (low == 16'hFFFF), so the count is exact in every
  // cycle. A counter at 0xFFFF_FFFF saturates: it ignores further events until it is
  // cleared, so a long run never reads as a short one.
  // saturated is kept equal to (count == 32'hFFFF_FFFF) in the same way, one cycle ahead,
  // because the high half's all-ones term comes too late in the cycle to stop an event.
  // A cycle that leaves low at 16'hFFFF never changes high, so the next saturated is the
  // next low_full with the present high half all ones
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      low_full_next[index] = (events[index] && !saturated[index]) ? low[index] == 16'hFFFE : low_full[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      low_full <= '0;
      saturated <= '0;
    end else if (clear) begin
      low <= '0;
      high <= '0;
      low_full <= '0;
      saturated <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        saturated[index] <= low_full_next[index] && (&high[index]);
        if (events[index] && !saturated[index]) begin
          low[index] <= low[index] + 16'd1;
          low_full[index] <= low[index] == 16'hFFFE;
          if (low_full[index]) begin
            high[index] <= high[index] + 16'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      counts[32 * index +: 32] = {high[index], low[index]};
    end
  end

endmodule
