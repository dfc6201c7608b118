`timescale 1ns/1ps
module reset_x_tb;

  localparam real CLK_HALF = 0.625;
  localparam real TCK_HALF = 20.0;
  localparam int TCK_RESET_EDGES = 3;
  localparam int ACTED_CYCLES = 4;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic axi_phase = 1'b0;
  logic watching = 1'b0;
  logic tap_watching = 1'b0;
  int unknown = 0;
  int samples = 0;
  int tap_samples = 0;

  wire hw_ready;
  wire rec_valid;
  wire [281:0] rec_data;
  wire miss_valid;
  wire [47:0] miss_addr;
  wire [4:0] miss_id;
  wire fill_credit;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire tdo;
  wire [15:0] scan_out;

  // every input idle: no valid, every ready high, test controls low
  dsu_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hw_valid    (1'b0),
    .hw_ready    (hw_ready),
    .hw_resource ('0),
    .hw_sampler  ('0),
    .hw_mask     ('0),
    .hw_tag      ('0),
    .rec_valid   (rec_valid),
    .rec_ready   (1'b1),
    .rec_data    (rec_data),
    .miss_valid  (miss_valid),
    .miss_ready  (1'b1),
    .miss_addr   (miss_addr),
    .miss_id     (miss_id),
    .fill_valid  (1'b0),
    .fill_id     ('0),
    .fill_data   ('0),
    .fill_credit (fill_credit),
    .axi_phase   (axi_phase),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  ('0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  ('0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .trst_n      (trst_n),
    .tdo         (tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;

  // tck starts a quarter core period late, so that no edge meets a clk edge
  initial begin
    #(0.3125);
    forever #(TCK_HALF) tck = ~tck;
  end

  // axi_phase is high in the core cycle before each rising edge of the master's clock
  always @(negedge clk) axi_phase <= ~axi_phase;

  // control outputs, sampled just before each rising edge of clk
  always @(negedge clk) begin
    if (watching) begin
      samples++;
      report(hw_ready, "hw_ready");
      report(rec_valid, "rec_valid");
      report(miss_valid, "miss_valid");
      report(fill_credit, "fill_credit");
      report(axi_awready, "axi_awready");
      report(axi_wready, "axi_wready");
      report(axi_bvalid, "axi_bvalid");
      report(axi_arready, "axi_arready");
      report(axi_rvalid, "axi_rvalid");
    end
  end

  // tdo changes on the falling edge of tck and is read on the rising one
  always @(posedge tck) begin
    if (tap_watching) begin
      tap_samples++;
      report(tdo, "tdo");
    end
  end

  task automatic report(input logic value, input string name);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("UNKNOWN %s at %.3f ns, rst_n %b", name, $realtime, rst_n);
      end
    end
  endtask

  task automatic tap_step(input logic next_tms, input logic next_tdi);
    @(negedge tck);
    tms = next_tms;
    tdi = next_tdi;
  endtask

  // Both resets are held across three rising edges of tck, because the test access port
  // leaves its unknown state only on tck edges, and its BIST request crosses into the core.
  initial begin
    repeat (ACTED_CYCLES) @(posedge clk);
    watching = 1'b1;
    repeat (TCK_RESET_EDGES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  end

  // TAP reset, then an instruction scan and a data scan with tdo watched
  logic [3:0] instruction_out;
  logic [31:0] data_out;
  initial begin
    wait (trst_n);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_watching = 1'b1;
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, i == 0);
      @(posedge tck);
      instruction_out[i] = tdo;
    end
    tap_watching = 1'b0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_watching = 1'b1;
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0);
      @(posedge tck);
      data_out[i] = tdo;
    end
    tap_watching = 1'b0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    @(posedge tck);

    $display("TAP capture %b, data %h", instruction_out, data_out);
    $display("SAMPLES %0d core cycles, %0d tck cycles", samples, tap_samples);
    if (samples == 0 || tap_samples == 0) begin
      $display("RESET_X FAIL: no output was watched");
    end else if (unknown != 0) begin
      $display("RESET_X FAIL: %0d unknown control outputs", unknown);
    end else if (instruction_out !== 4'b0001) begin
      $display("RESET_X FAIL: instruction capture %b, not 0001", instruction_out);
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule
