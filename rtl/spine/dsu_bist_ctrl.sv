module dsu_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_n,
  input  logic        bist_begin,
  input  logic        bist_end,
  input  logic [39:0] bank_bist_fail,
  output logic        bist_pending,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [39:0] bist_result
);

  logic request_n_sync;
  logic request_n_last;
  logic request;
  logic running;

  // request from the tap
  // the request is active low, and the synchronizer and the last value both reset to the
  // requesting level, so a request made before or during reset never shows an edge
  cell_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_n),
    .q     (request_n_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_n_last <= 1'b0;
    end else begin
      request_n_last <= request_n_sync;
    end
  end

  assign request = request_n_last & ~request_n_sync;

  // run state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
      running <= 1'b0;
    end else begin
      if (request && !bist_busy) begin
        bist_pending <= 1'b1;
      end else if (bist_begin) begin
        bist_pending <= 1'b0;
      end
      if (bist_begin) begin
        running <= 1'b1;
      end else if (bist_end) begin
        running <= 1'b0;
      end
    end
  end

  assign bist_busy = bist_pending | running;

  // results
  // the tap reads bist_result without a synchronizer, qualified by its own copy of done.
  // The result is cleared while done falls only on a request that the tap has just made,
  // and the tap needs far more tck cycles to select the result register than its
  // synchronizer takes to see done fall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_result <= 40'd0;
    end else if (request && !bist_busy) begin
      bist_done <= 1'b0;
      bist_result <= 40'd0;
    end else if (bist_end) begin
      bist_done <= 1'b1;
      bist_result <= bank_bist_fail;
    end
  end

endmodule
