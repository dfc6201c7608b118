module tb_bank_decoder;

  localparam int VECTOR_COUNT = 4096;

  logic         clk;
  logic         rst_n;
  logic         advance;
  logic         in_valid;
  logic [255:0] in_descriptor;
  logic [127:0] in_sampler;
  logic [23:0]  in_header;
  logic         out_valid;
  logic [281:0] out_record;

  bank_decoder u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .in_valid      (in_valid),
    .in_descriptor (in_descriptor),
    .in_sampler    (in_sampler),
    .in_header     (in_header),
    .out_valid     (out_valid),
    .out_record    (out_record)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  logic [691:0] vectors [0:VECTOR_COUNT-1];
  bit           checked [0:VECTOR_COUNT-1];

  // reference pipeline of vector indices
  bit stage1_valid;
  bit stage2_valid;
  int stage1_index;
  int stage2_index;
  int next_vector;
  int passed;
  int failed;
  int lost;
  int cycle;

  task automatic check_outputs();
    if (out_valid !== stage2_valid) begin
      failed++;
      $error("cycle %0d: out_valid %b, expected %b", cycle, out_valid, stage2_valid);
    end else if (stage2_valid) begin
      if (out_record !== vectors[stage2_index][689:408]) begin
        failed++;
        $error("vector %0d: record %h, expected %h, differing bits %h", stage2_index, out_record,
               vectors[stage2_index][689:408], out_record ^ vectors[stage2_index][689:408]);
      end else if (!checked[stage2_index]) begin
        checked[stage2_index] = 1'b1;
        passed++;
      end
    end
  endtask

  initial begin
    string path;
    int seed;
    int reset_cycle;
    bit taken;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/decoder_vectors.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(path, vectors);
    for (int i = 0; i < VECTOR_COUNT; i++) begin
      if ($isunknown(vectors[i])) begin
        $fatal(1, "%s: vector %0d missing or unreadable", path, i);
      end
    end

    // reset with advance low and high
    rst_n = 1'b0;
    advance = 1'b0;
    in_valid = 1'b1;
    in_descriptor = '0;
    in_sampler = '0;
    in_header = '0;
    @(negedge clk);
    advance = 1'b1;
    @(negedge clk);
    if (out_valid !== 1'b0) begin
      failed++;
      $error("out_valid %b during reset", out_valid);
    end

    // vectors with random bubbles, stalls and one reset in mid-stream
    rst_n = 1'b1;
    stage1_valid = 1'b0;
    stage2_valid = 1'b0;
    next_vector = 0;
    reset_cycle = 3000 + ($urandom % 1000);
    cycle = 0;
    while (next_vector < VECTOR_COUNT || stage1_valid || stage2_valid) begin
      check_outputs();

      rst_n = (cycle != reset_cycle);
      advance = ($urandom % 4) != 0;
      in_valid = (next_vector < VECTOR_COUNT) && (($urandom % 5) != 0);
      if (in_valid) begin
        in_descriptor = vectors[next_vector][255:0];
        in_sampler = vectors[next_vector][383:256];
        in_header = vectors[next_vector][407:384];
      end else begin
        in_descriptor = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        in_sampler = {$urandom, $urandom, $urandom, $urandom};
        in_header = 24'($urandom);
      end

      taken = 1'b0;
      if (!rst_n) begin
        lost += int'(stage1_valid) + int'(advance && in_valid);
        stage1_valid = 1'b0;
        stage2_valid = 1'b0;
        if (advance && in_valid) begin
          next_vector++;
        end
      end else if (advance) begin
        stage2_valid = stage1_valid;
        stage2_index = stage1_index;
        stage1_valid = in_valid;
        stage1_index = next_vector;
        taken = in_valid;
      end
      if (taken) begin
        next_vector++;
      end

      @(negedge clk);
      cycle++;
    end
    check_outputs();

    if (passed + lost != VECTOR_COUNT) begin
      failed++;
      $error("%0d records checked and %0d flushed by the reset, of %0d", passed, lost, VECTOR_COUNT);
    end
    $display("bank_decoder: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "bank_decoder failed");
    end
    $finish;
  end

endmodule
