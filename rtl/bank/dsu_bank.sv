module dsu_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         req_valid,
  input  logic [19:0]  req_resource,
  input  logic [11:0]  req_sampler,
  input  logic [15:0]  req_lanes,
  input  logic [6:0]   req_tag,
  input  logic         req_last,
  output logic         req_credit,
  output logic         rec_announce,
  input  logic         rec_take,
  output logic [281:0] rec_data,
  output logic         miss_valid,
  output logic         miss_sampler,
  output logic [19:0]  miss_handle,
  output logic [1:0]   miss_index,
  input  logic         miss_credit,
  input  logic         fill_valid,
  input  logic [1:0]   fill_index,
  input  logic [255:0] fill_data,
  output logic         fill_dropped,
  input  logic         inv_clear,
  output logic         inv_idle,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic [4:0]   bist_fail
);

  localparam int OUTPUT_QUEUE_DEPTH = 6;

  // chains are stitched in the layout
  assign scan_out = 2'b00;

  // request fifo
  logic        request_valid;
  logic [55:0] request;
  logic        request_pop;

  bank_req_fifo u_req_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (req_valid),
    .in_request  ({req_last, req_lanes, req_tag, req_sampler, req_resource}),
    .pop         (request_pop),
    .out_valid   (request_valid),
    .out_request (request),
    .credit      (req_credit)
  );

  // fill data port register
  logic         fill_clk;
  logic [255:0] fill_line;

  cell_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_line <= fill_data;
  end

  // tag pipeline
  logic        tag_read;
  logic [4:0]  resource_read_set;
  logic [4:0]  sampler_read_set;
  logic [45:0] resource_tag_word;
  logic [45:0] sampler_tag_word;
  logic        resource_tag_write;
  logic [4:0]  resource_write_set;
  logic [45:0] resource_tag_data;
  logic [45:0] resource_tag_mask;
  logic        sampler_tag_write;
  logic [4:0]  sampler_write_set;
  logic [45:0] sampler_tag_data;
  logic [45:0] sampler_tag_mask;
  logic        descriptor_enable;
  logic        descriptor_write;
  logic [5:0]  descriptor_address;
  logic        state_read;
  logic [5:0]  state_read_address;
  logic        state_write;
  logic [5:0]  state_write_address;
  logic        state_upper;
  logic        hold;
  logic        data_load;
  logic [23:0] data_header;
  logic        pipe_idle;

  bank_tag_pipe u_tag_pipe (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request_valid       (request_valid),
    .request             (request),
    .request_pop         (request_pop),
    .tag_read            (tag_read),
    .resource_read_set   (resource_read_set),
    .sampler_read_set    (sampler_read_set),
    .resource_way0_tag   (resource_tag_word[11:0]),
    .resource_way1_tag   (resource_tag_word[34:23]),
    .sampler_way0_tag    (sampler_tag_word[6:0]),
    .sampler_way1_tag    (sampler_tag_word[29:23]),
    .resource_tag_write  (resource_tag_write),
    .resource_write_set  (resource_write_set),
    .resource_tag_data   (resource_tag_data),
    .resource_tag_mask   (resource_tag_mask),
    .sampler_tag_write   (sampler_tag_write),
    .sampler_write_set   (sampler_write_set),
    .sampler_tag_data    (sampler_tag_data),
    .sampler_tag_mask    (sampler_tag_mask),
    .descriptor_enable   (descriptor_enable),
    .descriptor_write    (descriptor_write),
    .descriptor_address  (descriptor_address),
    .state_read          (state_read),
    .state_read_address  (state_read_address),
    .state_write         (state_write),
    .state_write_address (state_write_address),
    .state_upper         (state_upper),
    .hold                (hold),
    .data_load           (data_load),
    .data_header         (data_header),
    .miss_valid          (miss_valid),
    .miss_sampler        (miss_sampler),
    .miss_handle         (miss_handle),
    .miss_index          (miss_index),
    .miss_credit         (miss_credit),
    .fill_valid          (fill_valid),
    .fill_index          (fill_index),
    .fill_dropped        (fill_dropped),
    .inv_clear           (inv_clear),
    .idle                (pipe_idle)
  );

  // bist
  logic       bist_active;
  logic [5:0] bist_addr;
  logic       bist_read;
  logic       bist_write;
  logic       bist_wbit;
  logic [4:0] bist_select;
  logic [4:0] bist_read_select;
  logic [4:0] bist_write_select;

  assign bist_read_select = {5{bist_read}} & bist_select;
  assign bist_write_select = {5{bist_write}} & bist_select;

  // memories
  logic [255:0] descriptor_word;
  logic [63:0]  state_low_word;
  logic [63:0]  state_high_word;
  logic [127:0] state_fill;

  assign state_fill = state_upper ? fill_line[255:128] : fill_line[127:0];

  mem_rf_32x46 u_res_tag (
    .clk         (clk),
    .test_mode   (test_mode),
    .ren         (tag_read),
    .raddr       (resource_read_set),
    .rdata       (resource_tag_word),
    .wen         (resource_tag_write),
    .waddr       (resource_write_set),
    .wdata       (resource_tag_data),
    .wmask       (resource_tag_mask),
    .bist_active (bist_active),
    .bist_read   (bist_read_select[0]),
    .bist_write  (bist_write_select[0]),
    .bist_addr   (bist_addr[4:0]),
    .bist_wbit   (bist_wbit)
  );

  mem_rf_32x46 u_smp_tag (
    .clk         (clk),
    .test_mode   (test_mode),
    .ren         (tag_read),
    .raddr       (sampler_read_set),
    .rdata       (sampler_tag_word),
    .wen         (sampler_tag_write),
    .waddr       (sampler_write_set),
    .wdata       (sampler_tag_data),
    .wmask       (sampler_tag_mask),
    .bist_active (bist_active),
    .bist_read   (bist_read_select[1]),
    .bist_write  (bist_write_select[1]),
    .bist_addr   (bist_addr[4:0]),
    .bist_wbit   (bist_wbit)
  );

  mem_ram_64x256 u_desc (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (descriptor_enable),
    .we          (descriptor_write),
    .addr        (descriptor_address),
    .wdata       (fill_line),
    .rdata       (descriptor_word),
    .bist_active (bist_active),
    .bist_read   (bist_read_select[2]),
    .bist_write  (bist_write_select[2]),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit)
  );

  mem_rf_64x64 u_smp_lo (
    .clk         (clk),
    .test_mode   (test_mode),
    .ren         (state_read),
    .raddr       (state_read_address),
    .rdata       (state_low_word),
    .wen         (state_write),
    .waddr       (state_write_address),
    .wdata       (state_fill[63:0]),
    .wmask       ({64{1'b1}}),
    .bist_active (bist_active),
    .bist_read   (bist_read_select[3]),
    .bist_write  (bist_write_select[3]),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit)
  );

  mem_rf_64x64 u_smp_hi (
    .clk         (clk),
    .test_mode   (test_mode),
    .ren         (state_read),
    .raddr       (state_read_address),
    .rdata       (state_high_word),
    .wen         (state_write),
    .waddr       (state_write_address),
    .wdata       (state_fill[127:64]),
    .wmask       ({64{1'b1}}),
    .bist_active (bist_active),
    .bist_read   (bist_read_select[4]),
    .bist_write  (bist_write_select[4]),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit)
  );

  bank_bist_seq u_bist_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (bist_start),
    .busy          (bist_busy),
    .fail          (bist_fail),
    .active        (bist_active),
    .addr          (bist_addr),
    .read          (bist_read),
    .write         (bist_write),
    .wbit          (bist_wbit),
    .select        (bist_select),
    .rdata_res_tag (resource_tag_word),
    .rdata_smp_tag (sampler_tag_word),
    .rdata_desc    (descriptor_word),
    .rdata_smp_lo  (state_low_word),
    .rdata_smp_hi  (state_high_word)
  );

  // ram data register
  logic         ram_clk;
  logic         ram_valid;
  logic [255:0] ram_descriptor;
  logic [127:0] ram_sampler;
  logic [23:0]  ram_header;

  cell_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  always_ff @(posedge ram_clk) begin
    ram_descriptor <= descriptor_word;
    ram_sampler <= {state_high_word, state_low_word};
    ram_header <= data_header;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_valid <= 1'b0;
    end else if (!hold) begin
      ram_valid <= data_load;
    end
  end

  // decoder and output queue
  logic         decoded_valid;
  logic [281:0] decoded_record;
  logic         queue_idle;

  bank_decoder u_decoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (!hold),
    .in_valid      (ram_valid),
    .in_descriptor (ram_descriptor),
    .in_sampler    (ram_sampler),
    .in_header     (ram_header),
    .out_valid     (decoded_valid),
    .out_record    (decoded_record)
  );

  bank_out_queue #(.DEPTH(OUTPUT_QUEUE_DEPTH)) u_out_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (ram_valid),
    .decoded_valid  (decoded_valid),
    .decoded_record (decoded_record),
    .hold           (hold),
    .announce       (rec_announce),
    .take           (rec_take),
    .out_record     (rec_data),
    .idle           (queue_idle)
  );

  // idle, never high in the cycle after a request arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_idle <= 1'b0;
    end else begin
      inv_idle <= !request_valid && !req_valid && pipe_idle && !ram_valid && queue_idle;
    end
  end

endmodule
