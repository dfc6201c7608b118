module bank_out_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         decoded_valid,
  input  logic [281:0] decoded_record,
  output logic         hold,
  output logic         announce,
  input  logic         take,
  output logic [281:0] out_record,
  output logic         idle
);

  localparam int POINTER_BITS = (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;

  logic [281:0]            record [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [2:0]              count;
  logic                    decode1_valid;
  logic                    out_loaded;
  logic                    direct;
  logic                    push;
  logic                    pop;

  // the decoder's output register is the input stage; it moves into an entry
  // only when the spine did not take it straight away
  assign hold = decoded_valid && (count == 3'(DEPTH));
  assign direct = take && (count == 3'd0);
  assign pop = take && (count != 3'd0);
  assign push = decoded_valid && !hold && !direct;

  // announce when a record enters the decoder's output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode1_valid <= 1'b0;
      announce <= 1'b0;
    end else begin
      if (!hold) begin
        decode1_valid <= in_valid;
      end
      announce <= !hold && decode1_valid;
    end
  end

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [281:0] stored;

    cell_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (tail == POINTER_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= decoded_record;
    end

    assign record[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= 3'd0;
    end else begin
      if (push) begin
        tail <= (tail == POINTER_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == POINTER_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // output register, loaded by the take
  logic out_clk;

  cell_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // the head is selected by comparison, so that pointer codes past the last
  // entry read zero rather than an undefined element
  logic [281:0] head_record;

  always_comb begin
    head_record = 282'd0;
    for (int index = 0; index < DEPTH; index++) begin
      if (head == POINTER_BITS'(index)) begin
        head_record = record[index];
      end
    end
  end

  always_ff @(posedge out_clk) begin
    out_record <= (count == 3'd0) ? decoded_record : head_record;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_loaded <= 1'b0;
    end else begin
      out_loaded <= take;
    end
  end

  assign idle = (count == 3'd0) && !decoded_valid && !decode1_valid && !out_loaded;

endmodule
