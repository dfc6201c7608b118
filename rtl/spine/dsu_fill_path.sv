module dsu_fill_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ports_enable,
  input  logic         fill_valid,
  input  logic [4:0]   fill_id,
  input  logic [255:0] fill_data,
  output logic         fill_credit,
  output logic [7:0]   bank_fill_valid,
  output logic [1:0]   bank_fill_index,
  output logic [255:0] bank_fill_data,
  output logic         busy,
  output logic         event_fill
);

  logic       arrived;
  logic [4:0] arrived_id;
  logic       arrived_open;
  logic       taken;
  logic       returned;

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

  // broadcast
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign bank_fill_valid[bank] = taken && arrived_id[4:2] == 3'(bank);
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
