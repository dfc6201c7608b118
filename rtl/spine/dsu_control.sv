module dsu_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        axi_phase,
  output logic        core_rst_n,
  output logic        ports_enable,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  output logic        input_open,
  input  logic        spine_idle,
  input  logic [7:0]  bank_idle,
  output logic        bank_inv_clear,
  output logic [47:0] resource_base,
  output logic [47:0] sampler_base,
  output logic        bank_bist_start,
  input  logic [7:0]  bank_bist_busy,
  input  logic [39:0] bank_bist_fail,
  input  logic        event_halfwave,
  input  logic        event_partition,
  input  logic        event_record,
  input  logic        event_resource_miss,
  input  logic        event_sampler_miss,
  input  logic        event_fill,
  input  logic        event_fill_drop,
  input  logic        event_stall
);

  logic         axi_clk;
  logic         axi_rst_n;
  logic         tap_rst_n;
  logic         invalidate_toggle;
  logic         invalidate_done_toggle;
  logic         clear_toggle;
  logic [47:5]  shadow_resource_base;
  logic [47:5]  shadow_sampler_base;
  logic         bist_request_n;
  logic         bist_pending;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_begin;
  logic         bist_end;
  logic [39:0]  bist_result;
  logic [255:0] counts;
  logic         unused_inputs;

  // clocks and resets
  dsu_clock_reset u_clock_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .axi_phase  (axi_phase),
    .tck        (tck),
    .trst_n     (trst_n),
    .axi_clk    (axi_clk),
    .core_rst_n (core_rst_n),
    .axi_rst_n  (axi_rst_n),
    .tap_rst_n  (tap_rst_n)
  );

  // port enable
  // the raw rst_n closes the ports at once, and the synchronized reset keeps them
  // closed until the core is out of reset
  assign ports_enable = rst_n & core_rst_n;

  // register interface
  dsu_axi_regs u_axi_regs (
    .clk                    (axi_clk),
    .rst_n                  (axi_rst_n),
    .port_rst_n             (rst_n),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_awaddr             (axi_awaddr[11:2]),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_wdata              (axi_wdata),
    .axi_wstrb              (axi_wstrb),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_bresp              (axi_bresp),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_araddr             (axi_araddr[11:2]),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp),
    .invalidate_toggle      (invalidate_toggle),
    .invalidate_done_toggle (invalidate_done_toggle),
    .clear_toggle           (clear_toggle),
    .shadow_resource_base   (shadow_resource_base),
    .shadow_sampler_base    (shadow_sampler_base),
    .resource_base          (resource_base),
    .sampler_base           (sampler_base),
    .input_open             (input_open),
    .bist_busy              (bist_busy),
    .bist_done              (bist_done),
    .bist_result            (bist_result),
    .counts                 (counts)
  );

  // event counters
  dsu_event_counters u_event_counters (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear_toggle (clear_toggle),
    .events       ({event_stall, event_fill_drop, event_fill, event_sampler_miss, event_resource_miss, event_record, event_partition, event_halfwave}),
    .counts       (counts)
  );

  // traffic control
  dsu_traffic_ctrl u_traffic_ctrl (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .invalidate_toggle      (invalidate_toggle),
    .invalidate_done_toggle (invalidate_done_toggle),
    .shadow_resource_base   (shadow_resource_base),
    .shadow_sampler_base    (shadow_sampler_base),
    .resource_base          (resource_base),
    .sampler_base           (sampler_base),
    .bist_pending           (bist_pending),
    .bist_begin             (bist_begin),
    .bist_end               (bist_end),
    .spine_idle             (spine_idle),
    .bank_idle              (bank_idle),
    .bank_bist_busy         (bank_bist_busy),
    .input_open             (input_open),
    .bank_inv_clear         (bank_inv_clear),
    .bank_bist_start        (bank_bist_start)
  );

  // bist controller
  dsu_bist_ctrl u_bist_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request_n      (bist_request_n),
    .bist_begin     (bist_begin),
    .bist_end       (bist_end),
    .bank_bist_fail (bank_bist_fail),
    .bist_pending   (bist_pending),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_result    (bist_result)
  );

  // test access port
  dsu_tap u_tap (
    .tck            (tck),
    .rst_n          (tap_rst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .bist_request_n (bist_request_n),
    .bist_done      (bist_done),
    .bist_result    (bist_result)
  );

  // byte offsets within a word and scan_en have no use here
  assign unused_inputs = ^{axi_awaddr[1:0], axi_araddr[1:0], scan_en};

endmodule
