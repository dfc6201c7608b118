module dsu_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        partition_go,
  input  logic [2:0]  partition_bank,
  input  logic [19:0] partition_resource,
  input  logic [11:0] partition_sampler,
  input  logic [15:0] partition_lanes,
  input  logic [6:0]  partition_tag,
  input  logic        partition_last,
  output logic [7:0]  bank_has_credit,
  output logic        busy,
  output logic [7:0]  req_valid,
  output logic [19:0] req_resource,
  output logic [11:0] req_sampler,
  output logic [15:0] req_lanes,
  output logic [6:0]  req_tag,
  output logic        req_last,
  input  logic [7:0]  req_credit
);

  logic [7:0] spend;
  logic [3:0] credits [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign spend[bank] = partition_go && partition_bank == bank;

    // credits are kept as a thermometer (bit k set while more than k remain),
    // so the spend, which ends the peel loop, sits one gate before the flops.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[bank] <= 4'b1111;
      end else if (spend[bank] && !req_credit[bank]) begin
        credits[bank] <= {1'b0, credits[bank][3:1]};
      end else if (req_credit[bank] && !spend[bank]) begin
        credits[bank] <= {credits[bank][2:0], 1'b1};
      end
    end

    assign bank_has_credit[bank] = credits[bank][0];
  end

  // dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 8'd0;
    end else begin
      req_valid <= spend;
    end
  end

  // the payload is shared and loads every cycle, so the go signal drives only the valids
  always_ff @(posedge clk) begin
    req_resource <= partition_resource;
    req_sampler <= partition_sampler;
    req_lanes <= partition_lanes;
    req_tag <= partition_tag;
    req_last <= partition_last;
  end

  assign busy = req_valid != 8'd0;

endmodule
