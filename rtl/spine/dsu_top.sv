module dsu_top (
  input  logic         clk,
  input  logic         rst_n,

  // half-wave in
  input  logic         hw_valid,
  output logic         hw_ready,
  input  logic [319:0] hw_resource,
  input  logic [191:0] hw_sampler,
  input  logic [15:0]  hw_mask,
  input  logic [6:0]   hw_tag,

  // record out
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [281:0] rec_data,

  // L1 miss and fill
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [47:0]  miss_addr,
  output logic [4:0]   miss_id,
  input  logic         fill_valid,
  input  logic [4:0]   fill_id,
  input  logic [255:0] fill_data,
  output logic         fill_credit,

  // register interface
  input  logic         axi_phase,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // test access port
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // control
  logic         core_rst_n;
  logic         ports_enable;
  logic         input_open;
  logic         spine_idle;
  logic         bank_inv_clear;
  logic [47:0]  resource_base;
  logic [47:0]  sampler_base;
  logic         bank_bist_start;
  logic         event_halfwave;
  logic         event_partition;
  logic         event_record;
  logic         event_resource_miss;
  logic         event_sampler_miss;
  logic         event_fill;
  logic         event_fill_drop;
  logic         event_stall;

  // spine
  logic         skid_valid;
  logic [534:0] skid_halfwave;
  logic         skid_take;
  logic         peel_busy;
  logic         partition_go;
  logic [2:0]   partition_bank;
  logic [19:0]  partition_resource;
  logic [11:0]  partition_sampler;
  logic [15:0]  partition_lanes;
  logic [6:0]   partition_tag;
  logic         partition_last;
  logic [7:0]   bank_has_credit;
  logic         dispatch_busy;
  logic         order_full;
  logic         order_head_valid;
  logic [7:0]   order_head_select;
  logic         order_pop;
  logic         gather_busy;
  logic         miss_busy;
  logic         request_taken;
  logic [4:0]   request_taken_id;
  logic         event_unheld_drop;
  logic         fill_busy;

  // bank connections
  logic [7:0]            bank_req_valid;
  logic [19:0]           bank_req_resource;
  logic [11:0]           bank_req_sampler;
  logic [15:0]           bank_req_lanes;
  logic [6:0]            bank_req_tag;
  logic                  bank_req_last;
  logic [7:0]            bank_req_credit;
  logic [7:0]            bank_rec_announce;
  logic [7:0]            bank_rec_take;
  logic [7:0][281:0]     bank_rec_data;
  logic [7:0]            bank_miss_valid;
  logic [7:0]            bank_miss_sampler;
  logic [7:0][19:0]      bank_miss_handle;
  logic [7:0][1:0]       bank_miss_index;
  logic [7:0]            bank_miss_credit;
  logic [7:0]            bank_fill_valid;
  logic [1:0]            bank_fill_index;
  logic [255:0]          bank_fill_data;
  logic [7:0]            bank_fill_dropped;
  logic [7:0]            bank_idle;
  logic [7:0]            bank_bist_busy;
  logic [39:0]           bank_bist_fail;

  // chains are stitched in the layout
  assign scan_out = 16'd0;

  dsu_control u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .axi_phase           (axi_phase),
    .core_rst_n          (core_rst_n),
    .ports_enable        (ports_enable),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .tck                 (tck),
    .tms                 (tms),
    .tdi                 (tdi),
    .trst_n              (trst_n),
    .tdo                 (tdo),
    .input_open          (input_open),
    .spine_idle          (spine_idle),
    .bank_idle           (bank_idle),
    .bank_inv_clear      (bank_inv_clear),
    .resource_base       (resource_base),
    .sampler_base        (sampler_base),
    .bank_bist_start     (bank_bist_start),
    .bank_bist_busy      (bank_bist_busy),
    .bank_bist_fail      (bank_bist_fail),
    .event_halfwave      (event_halfwave),
    .event_partition     (event_partition),
    .event_record        (event_record),
    .event_resource_miss (event_resource_miss),
    .event_sampler_miss  (event_sampler_miss),
    .event_fill          (event_fill),
    .event_fill_drop     (event_fill_drop),
    .event_stall         (event_stall)
  );

  dsu_input_skid u_input_skid (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ports_enable (ports_enable),
    .input_open   (input_open),
    .hw_valid     (hw_valid),
    .hw_ready     (hw_ready),
    .hw_halfwave  ({hw_tag, hw_mask, hw_sampler, hw_resource}),
    .out_valid    (skid_valid),
    .out_halfwave (skid_halfwave),
    .out_take     (skid_take)
  );

  dsu_peel u_peel (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .in_valid           (skid_valid),
    .in_halfwave        (skid_halfwave),
    .in_take            (skid_take),
    .bank_has_credit    (bank_has_credit),
    .order_full         (order_full),
    .busy               (peel_busy),
    .partition_go       (partition_go),
    .partition_bank     (partition_bank),
    .partition_resource (partition_resource),
    .partition_sampler  (partition_sampler),
    .partition_lanes    (partition_lanes),
    .partition_tag      (partition_tag),
    .partition_last     (partition_last)
  );

  dsu_dispatch u_dispatch (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .partition_go       (partition_go),
    .partition_bank     (partition_bank),
    .partition_resource (partition_resource),
    .partition_sampler  (partition_sampler),
    .partition_lanes    (partition_lanes),
    .partition_tag      (partition_tag),
    .partition_last     (partition_last),
    .bank_has_credit    (bank_has_credit),
    .busy               (dispatch_busy),
    .req_valid          (bank_req_valid),
    .req_resource       (bank_req_resource),
    .req_sampler        (bank_req_sampler),
    .req_lanes          (bank_req_lanes),
    .req_tag            (bank_req_tag),
    .req_last           (bank_req_last),
    .req_credit         (bank_req_credit)
  );

  dsu_order_table u_order_table (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .write       (partition_go),
    .write_bank  (partition_bank),
    .pop         (order_pop),
    .full        (order_full),
    .head_valid  (order_head_valid),
    .head_select (order_head_select)
  );

  dsu_gather u_gather (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ports_enable (ports_enable),
    .rec_announce (bank_rec_announce),
    .rec_take     (bank_rec_take),
    .bank_record  (bank_rec_data),
    .head_valid   (order_head_valid),
    .head_select  (order_head_select),
    .order_pop    (order_pop),
    .busy         (gather_busy),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data)
  );

  dsu_miss_arbiter u_miss_arbiter (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ports_enable        (ports_enable),
    .bank_miss_valid     (bank_miss_valid),
    .bank_miss_sampler   (bank_miss_sampler),
    .bank_miss_handle    (bank_miss_handle),
    .bank_miss_index     (bank_miss_index),
    .bank_miss_credit    (bank_miss_credit),
    .resource_base       (resource_base),
    .sampler_base        (sampler_base),
    .busy                (miss_busy),
    .miss_valid          (miss_valid),
    .miss_ready          (miss_ready),
    .miss_addr           (miss_addr),
    .miss_id             (miss_id),
    .request_taken       (request_taken),
    .request_taken_id    (request_taken_id),
    .event_resource_miss (event_resource_miss),
    .event_sampler_miss  (event_sampler_miss)
  );

  dsu_fill_path u_fill_path (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ports_enable    (ports_enable),
    .fill_valid      (fill_valid),
    .fill_id         (fill_id),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit),
    .request_taken    (request_taken),
    .request_taken_id (request_taken_id),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill_index (bank_fill_index),
    .bank_fill_data  (bank_fill_data),
    .busy            (fill_busy),
    .event_fill      (event_fill),
    .event_unheld_drop (event_unheld_drop)
  );

  assign spine_idle = !skid_valid && !peel_busy && !dispatch_busy && !order_head_valid && !gather_busy && !miss_busy && !fill_busy;

  // event pulses for the counters
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_halfwave <= 1'b0;
      event_partition <= 1'b0;
      event_record <= 1'b0;
      event_fill_drop <= 1'b0;
      event_stall <= 1'b0;
    end else begin
      event_halfwave <= hw_valid & hw_ready;
      event_partition <= partition_go;
      event_record <= rec_valid & rec_ready;
      event_fill_drop <= bank_fill_dropped != 8'd0 || event_unheld_drop;
      event_stall <= hw_valid & !hw_ready;
    end
  end

  dsu_bank u_bank0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (),
    .req_valid    (bank_req_valid[0]),
    .req_resource (bank_req_resource),
    .req_sampler  (bank_req_sampler),
    .req_lanes    (bank_req_lanes),
    .req_tag      (bank_req_tag),
    .req_last     (bank_req_last),
    .req_credit   (bank_req_credit[0]),
    .rec_announce (bank_rec_announce[0]),
    .rec_take     (bank_rec_take[0]),
    .rec_data     (bank_rec_data[0]),
    .miss_valid   (bank_miss_valid[0]),
    .miss_sampler (bank_miss_sampler[0]),
    .miss_handle  (bank_miss_handle[0]),
    .miss_index   (bank_miss_index[0]),
    .miss_credit  (bank_miss_credit[0]),
    .fill_valid   (bank_fill_valid[0]),
    .fill_index   (bank_fill_index),
    .fill_data    (bank_fill_data),
    .fill_dropped (bank_fill_dropped[0]),
    .inv_clear    (bank_inv_clear),
    .inv_idle     (bank_idle[0]),
    .bist_start   (bank_bist_start),
    .bist_busy    (bank_bist_busy[0]),
    .bist_fail    (bank_bist_fail[4:0])
  );

  dsu_bank u_bank1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (),
    .req_valid    (bank_req_valid[1]),
    .req_resource (bank_req_resource),
    .req_sampler  (bank_req_sampler),
    .req_lanes    (bank_req_lanes),
    .req_tag      (bank_req_tag),
    .req_last     (bank_req_last),
    .req_credit   (bank_req_credit[1]),
    .rec_announce (bank_rec_announce[1]),
    .rec_take     (bank_rec_take[1]),
    .rec_data     (bank_rec_data[1]),
    .miss_valid   (bank_miss_valid[1]),
    .miss_sampler (bank_miss_sampler[1]),
    .miss_handle  (bank_miss_handle[1]),
    .miss_index   (bank_miss_index[1]),
    .miss_credit  (bank_miss_credit[1]),
    .fill_valid   (bank_fill_valid[1]),
    .fill_index   (bank_fill_index),
    .fill_data    (bank_fill_data),
    .fill_dropped (bank_fill_dropped[1]),
    .inv_clear    (bank_inv_clear),
    .inv_idle     (bank_idle[1]),
    .bist_start   (bank_bist_start),
    .bist_busy    (bank_bist_busy[1]),
    .bist_fail    (bank_bist_fail[9:5])
  );

  dsu_bank u_bank2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (),
    .req_valid    (bank_req_valid[2]),
    .req_resource (bank_req_resource),
    .req_sampler  (bank_req_sampler),
    .req_lanes    (bank_req_lanes),
    .req_tag      (bank_req_tag),
    .req_last     (bank_req_last),
    .req_credit   (bank_req_credit[2]),
    .rec_announce (bank_rec_announce[2]),
    .rec_take     (bank_rec_take[2]),
    .rec_data     (bank_rec_data[2]),
    .miss_valid   (bank_miss_valid[2]),
    .miss_sampler (bank_miss_sampler[2]),
    .miss_handle  (bank_miss_handle[2]),
    .miss_index   (bank_miss_index[2]),
    .miss_credit  (bank_miss_credit[2]),
    .fill_valid   (bank_fill_valid[2]),
    .fill_index   (bank_fill_index),
    .fill_data    (bank_fill_data),
    .fill_dropped (bank_fill_dropped[2]),
    .inv_clear    (bank_inv_clear),
    .inv_idle     (bank_idle[2]),
    .bist_start   (bank_bist_start),
    .bist_busy    (bank_bist_busy[2]),
    .bist_fail    (bank_bist_fail[14:10])
  );

  dsu_bank u_bank3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (),
    .req_valid    (bank_req_valid[3]),
    .req_resource (bank_req_resource),
    .req_sampler  (bank_req_sampler),
    .req_lanes    (bank_req_lanes),
    .req_tag      (bank_req_tag),
    .req_last     (bank_req_last),
    .req_credit   (bank_req_credit[3]),
    .rec_announce (bank_rec_announce[3]),
    .rec_take     (bank_rec_take[3]),
    .rec_data     (bank_rec_data[3]),
    .miss_valid   (bank_miss_valid[3]),
    .miss_sampler (bank_miss_sampler[3]),
    .miss_handle  (bank_miss_handle[3]),
    .miss_index   (bank_miss_index[3]),
    .miss_credit  (bank_miss_credit[3]),
    .fill_valid   (bank_fill_valid[3]),
    .fill_index   (bank_fill_index),
    .fill_data    (bank_fill_data),
    .fill_dropped (bank_fill_dropped[3]),
    .inv_clear    (bank_inv_clear),
    .inv_idle     (bank_idle[3]),
    .bist_start   (bank_bist_start),
    .bist_busy    (bank_bist_busy[3]),
    .bist_fail    (bank_bist_fail[19:15])
  );

  dsu_bank u_bank4 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (),
    .req_valid    (bank_req_valid[4]),
    .req_resource (bank_req_resource),
    .req_sampler  (bank_req_sampler),
    .req_lanes    (bank_req_lanes),
    .req_tag      (bank_req_tag),
    .req_last     (bank_req_last),
    .req_credit   (bank_req_credit[4]),
    .rec_announce (bank_rec_announce[4]),
    .rec_take     (bank_rec_take[4]),
    .rec_data     (bank_rec_data[4]),
    .miss_valid   (bank_miss_valid[4]),
    .miss_sampler (bank_miss_sampler[4]),
    .miss_handle  (bank_miss_handle[4]),
    .miss_index   (bank_miss_index[4]),
    .miss_credit  (bank_miss_credit[4]),
    .fill_valid   (bank_fill_valid[4]),
    .fill_index   (bank_fill_index),
    .fill_data    (bank_fill_data),
    .fill_dropped (bank_fill_dropped[4]),
    .inv_clear    (bank_inv_clear),
    .inv_idle     (bank_idle[4]),
    .bist_start   (bank_bist_start),
    .bist_busy    (bank_bist_busy[4]),
    .bist_fail    (bank_bist_fail[24:20])
  );

  dsu_bank u_bank5 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (),
    .req_valid    (bank_req_valid[5]),
    .req_resource (bank_req_resource),
    .req_sampler  (bank_req_sampler),
    .req_lanes    (bank_req_lanes),
    .req_tag      (bank_req_tag),
    .req_last     (bank_req_last),
    .req_credit   (bank_req_credit[5]),
    .rec_announce (bank_rec_announce[5]),
    .rec_take     (bank_rec_take[5]),
    .rec_data     (bank_rec_data[5]),
    .miss_valid   (bank_miss_valid[5]),
    .miss_sampler (bank_miss_sampler[5]),
    .miss_handle  (bank_miss_handle[5]),
    .miss_index   (bank_miss_index[5]),
    .miss_credit  (bank_miss_credit[5]),
    .fill_valid   (bank_fill_valid[5]),
    .fill_index   (bank_fill_index),
    .fill_data    (bank_fill_data),
    .fill_dropped (bank_fill_dropped[5]),
    .inv_clear    (bank_inv_clear),
    .inv_idle     (bank_idle[5]),
    .bist_start   (bank_bist_start),
    .bist_busy    (bank_bist_busy[5]),
    .bist_fail    (bank_bist_fail[29:25])
  );

  dsu_bank u_bank6 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (),
    .req_valid    (bank_req_valid[6]),
    .req_resource (bank_req_resource),
    .req_sampler  (bank_req_sampler),
    .req_lanes    (bank_req_lanes),
    .req_tag      (bank_req_tag),
    .req_last     (bank_req_last),
    .req_credit   (bank_req_credit[6]),
    .rec_announce (bank_rec_announce[6]),
    .rec_take     (bank_rec_take[6]),
    .rec_data     (bank_rec_data[6]),
    .miss_valid   (bank_miss_valid[6]),
    .miss_sampler (bank_miss_sampler[6]),
    .miss_handle  (bank_miss_handle[6]),
    .miss_index   (bank_miss_index[6]),
    .miss_credit  (bank_miss_credit[6]),
    .fill_valid   (bank_fill_valid[6]),
    .fill_index   (bank_fill_index),
    .fill_data    (bank_fill_data),
    .fill_dropped (bank_fill_dropped[6]),
    .inv_clear    (bank_inv_clear),
    .inv_idle     (bank_idle[6]),
    .bist_start   (bank_bist_start),
    .bist_busy    (bank_bist_busy[6]),
    .bist_fail    (bank_bist_fail[34:30])
  );

  dsu_bank u_bank7 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (),
    .req_valid    (bank_req_valid[7]),
    .req_resource (bank_req_resource),
    .req_sampler  (bank_req_sampler),
    .req_lanes    (bank_req_lanes),
    .req_tag      (bank_req_tag),
    .req_last     (bank_req_last),
    .req_credit   (bank_req_credit[7]),
    .rec_announce (bank_rec_announce[7]),
    .rec_take     (bank_rec_take[7]),
    .rec_data     (bank_rec_data[7]),
    .miss_valid   (bank_miss_valid[7]),
    .miss_sampler (bank_miss_sampler[7]),
    .miss_handle  (bank_miss_handle[7]),
    .miss_index   (bank_miss_index[7]),
    .miss_credit  (bank_miss_credit[7]),
    .fill_valid   (bank_fill_valid[7]),
    .fill_index   (bank_fill_index),
    .fill_data    (bank_fill_data),
    .fill_dropped (bank_fill_dropped[7]),
    .inv_clear    (bank_inv_clear),
    .inv_idle     (bank_idle[7]),
    .bist_start   (bank_bist_start),
    .bist_busy    (bank_bist_busy[7]),
    .bist_fail    (bank_bist_fail[39:35])
  );

endmodule
