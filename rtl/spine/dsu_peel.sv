module dsu_peel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [534:0] in_halfwave,
  output logic         in_take,
  input  logic [7:0]   bank_has_credit,
  input  logic         order_full,
  output logic         busy,
  output logic         partition_go,
  output logic [2:0]   partition_bank,
  output logic [19:0]  partition_resource,
  output logic [11:0]  partition_sampler,
  output logic [15:0]  partition_lanes,
  output logic [6:0]   partition_tag,
  output logic         partition_last
);

  // incoming half-wave
  logic [19:0]  in_resource [16];
  logic [11:0]  in_sampler [16];
  logic [15:0]  in_mask;
  logic [6:0]   in_tag;

  // half-wave being peeled
  logic         loaded;
  logic [19:0]  resource [16];
  logic [11:0]  sampler [16];
  logic [15:0]  mask;
  logic [6:0]   tag;
  logic [119:0] same;
  logic [119:0] same_next;
  logic [15:0]  row [16];

  // peel loop
  logic [15:0]  leader;
  logic [15:0]  lane_credit;
  logic [15:0]  lane_last;
  logic [15:0]  partition;
  logic         leader_credit;
  logic         leader_last;
  logic         finish;

  for (genvar lane = 0; lane < 16; lane++) begin : g_unpack
    assign in_resource[lane] = in_halfwave[20 * lane +: 20];
    assign in_sampler[lane] = in_halfwave[320 + 12 * lane +: 12];
  end
  assign in_mask = in_halfwave[527:512];
  assign in_tag = in_halfwave[534:528];

  // equality matrix, upper triangle only
  for (genvar lead = 0; lead < 16; lead++) begin : g_row
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      if (lane > lead) begin : g_pair
        localparam int INDEX = 15 * lead - (lead * (lead - 1)) / 2 + lane - lead - 1;
        assign same_next[INDEX] = (in_resource[lane] == in_resource[lead]) && (in_sampler[lane] == in_sampler[lead]);
        assign row[lead][lane] = same[INDEX];
      end else if (lane == lead) begin : g_self
        assign row[lead][lane] = 1'b1;
      end else begin : g_below
        assign row[lead][lane] = 1'b0;
      end
    end
  end

  // per-lane terms, in parallel with the priority encoder
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane_terms
    assign lane_credit[lane] = bank_has_credit[resource[lane][2:0]];
    assign lane_last[lane] = (mask & ~row[lane]) == 16'd0;
  end

  assign leader = mask & (~mask + 16'd1);

  always_comb begin
    partition = 16'd0;
    partition_resource = 20'd0;
    partition_sampler = 12'd0;
    for (int lane = 0; lane < 16; lane++) begin
      partition = partition | ({16{leader[lane]}} & row[lane]);
      partition_resource = partition_resource | ({20{leader[lane]}} & resource[lane]);
      partition_sampler = partition_sampler | ({12{leader[lane]}} & sampler[lane]);
    end
  end

  assign leader_credit = (leader & lane_credit) != 16'd0;
  assign leader_last = (leader & lane_last) != 16'd0;

  // an empty mask finishes without a partition
  assign partition_go = loaded && mask != 16'd0 && leader_credit && !order_full;
  assign finish = loaded && (mask == 16'd0 || (partition_go && leader_last));
  assign in_take = in_valid && (!loaded || finish);

  assign partition_lanes = partition & mask;
  assign partition_bank = partition_resource[2:0];
  assign partition_tag = tag;
  assign partition_last = leader_last;
  assign busy = loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      mask <= 16'd0;
    end else if (in_take) begin
      loaded <= 1'b1;
      mask <= in_mask;
    end else begin
      if (finish) begin
        loaded <= 1'b0;
      end
      if (partition_go) begin
        mask <= mask & ~partition;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      resource <= in_resource;
      sampler <= in_sampler;
      tag <= in_tag;
      same <= same_next;
    end
  end

endmodule
