module dsu_fill_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ports_enable,
  input  logic         fill_valid,
  input  logic [4:0]   fill_id,
  input  logic [255:0] fill_data,
  output logic         fill_credit,
  input  logic         request_taken,
  input  logic [4:0]   request_taken_id,
  output logic [7:0]   bank_fill_valid,
  output logic [1:0]   bank_fill_index,
  output logic [255:0] bank_fill_data,
  output logic         busy,
  output logic         event_fill,
  output logic         event_unheld_drop
);

  logic       arrived;
  logic [4:0] arrived_id;
  logic       arrived_open;
  logic       taken;
  logic       returned;
  logic [31:0] held;
  logic       unheld;
  logic       unheld_q;

  // north inputs
  // The L1's wire leaves no time for logic ahead of these flops, so they load every cycle
  // with no reset or enable. ports_enable is sampled beside them, so that a fill that came
  // while the port was closed is still ignored when it is judged a cycle later.
  always_ff @(posedge clk) begin
    arrived <= fill_valid;
    arrived_id <= fill_id;
    arrived_open <= ports_enable;
    bank_fill_data <= fill_data;
  end

  assign taken = arrived & arrived_open;

  // The IDs of the line requests that the L1 holds: set at the edge after the one at which the L1
  // took the request (the arbiter sees a transfer a cycle late), cleared by the fill that answers it.
  // A fill is passed to its bank only if the L1 holds a request with its ID, so a fill that comes
  // before the L1 has taken the request is dropped here, and the bank's slot, and with it the ID,
  // stays outstanding until the answer to the request that the L1 took.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 32'd0;
    end else begin
      if (taken) begin
        held[arrived_id] <= 1'b0;
      end
      if (request_taken) begin
        held[request_taken_id] <= 1'b1;
      end
    end
  end

  // broadcast
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign bank_fill_valid[bank] = taken && arrived_id[4:2] == 3'(bank) && held[{3'(bank), arrived_id[1:0]}];
  end

  // a fill dropped here is counted two edges later, as a bank counts the fills that it drops
  assign unheld = taken && !held[arrived_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unheld_q <= 1'b0;
      event_unheld_drop <= 1'b0;
    end else begin
      unheld_q <= unheld;
      event_unheld_drop <= unheld_q;
    end
  end

  assign bank_fill_index = arrived_id[1:0];

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
    end else begin
      returned <= taken;
    end
  end

  assign fill_credit = returned & ports_enable;
  assign event_fill = returned;
  assign busy = taken;

endmodule
