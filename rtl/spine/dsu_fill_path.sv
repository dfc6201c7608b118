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

  logic taken;
  logic returned;

  // ignored from the assertion of rst_n until the core leaves reset
  assign taken = fill_valid & ports_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_fill_valid <= 8'd0;
      returned <= 1'b0;
    end else begin
      bank_fill_valid <= 8'd0;
      if (taken) begin
        bank_fill_valid[fill_id[4:2]] <= 1'b1;
      end
      returned <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      bank_fill_index <= fill_id[1:0];
      bank_fill_data <= fill_data;
    end
  end

  assign fill_credit = returned & ports_enable;
  assign event_fill = returned;
  assign busy = returned;

endmodule
