module dsu_axi_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:2]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:2]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         invalidate_toggle,
  input  logic         invalidate_done_toggle,
  output logic         clear_toggle,
  output logic [47:5]  shadow_resource_base,
  output logic [47:5]  shadow_sampler_base,
  input  logic [47:0]  resource_base,
  input  logic [47:0]  sampler_base,
  input  logic         input_open,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [39:0]  bist_result,
  input  logic [255:0] counts
);

  logic         response_hold;

  localparam logic [31:0] ID_VALUE = 32'h0D5B_0100;

  // word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] COMMAND_WORD = 10'h002;
  localparam logic [9:0] RESOURCE_LO_WORD = 10'h004;
  localparam logic [9:0] RESOURCE_HI_WORD = 10'h005;
  localparam logic [9:0] SAMPLER_LO_WORD = 10'h006;
  localparam logic [9:0] SAMPLER_HI_WORD = 10'h007;
  localparam logic [9:0] ACTIVE_RESOURCE_LO_WORD = 10'h008;
  localparam logic [9:0] ACTIVE_RESOURCE_HI_WORD = 10'h009;
  localparam logic [9:0] ACTIVE_SAMPLER_LO_WORD = 10'h00A;
  localparam logic [9:0] ACTIVE_SAMPLER_HI_WORD = 10'h00B;
  localparam logic [9:0] BIST_FAIL_LO_WORD = 10'h00C;
  localparam logic [9:0] BIST_FAIL_HI_WORD = 10'h00D;
  localparam logic [9:0] COUNTER_WORD = 10'h010;

  logic         write_address_full;
  logic [9:0]   write_word;
  logic         write_data_full;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         response_valid;
  logic         response_error;
  logic         read_pending;
  logic [9:0]   read_word;
  logic         read_valid;
  logic [31:0]  read_data;
  logic         read_error;

  logic         released;
  logic         enable;
  logic         invalidate_busy;
  logic [31:0]  status;
  logic         write_go;
  logic [31:0]  byte_mask;
  logic         write_base;
  logic         write_invalidate;
  logic         write_clear;
  logic         write_refused;
  logic         write_error;
  logic [31:0]  resource_low;
  logic [31:0]  resource_high;
  logic [31:0]  sampler_low;
  logic [31:0]  sampler_high;
  logic [31:5]  resource_low_next;
  logic [47:32] resource_high_next;
  logic [31:5]  sampler_low_next;
  logic [47:32] sampler_high_next;
  logic [31:0]  read_value;
  logic         read_unmapped;

  // port enable
  // The raw rst_n closes the ports at once, before the synchronized reset reaches these
  // flops. released keeps them closed until the flops have left reset: the raw reset clears
  // it at the first edge of its low phase, so that it is clear when rst_n rises however short
  // the reset, and the synchronized reset holds it clear until it is released itself. It is
  // clocked here, so that no core-clock path reaches the ports. It can go metastable only at
  // the fall of rst_n, while the raw reset holds the ports closed, and settles before the
  // next edge, which still lies in the low phase.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  assign enable = port_rst_n & released;

  // handshakes
  assign axi_awready = enable & ~write_address_full & ~response_valid & ~response_hold;
  assign axi_wready = enable & ~write_data_full & ~response_valid & ~response_hold;
  assign axi_bvalid = enable & response_valid;
  assign axi_bresp = {response_error, 1'b0};
  assign axi_arready = enable & ~read_pending & ~read_valid;
  assign axi_rvalid = enable & read_valid;
  assign axi_rdata = read_data;
  assign axi_rresp = {read_error, 1'b0};

  // write address and data, in either order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
    end else if (write_go) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        write_address_full <= 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        write_data_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= 10'd0;
      write_data <= 32'd0;
      write_strobe <= 4'd0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        write_word <= axi_awaddr;
      end
      if (axi_wvalid && axi_wready) begin
        write_data <= axi_wdata;
        write_strobe <= axi_wstrb;
      end
    end
  end

  // write decode
  assign write_go = write_address_full & write_data_full;
  assign invalidate_busy = invalidate_toggle ^ invalidate_done_toggle;
  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  assign write_base = write_word == RESOURCE_LO_WORD
                    || write_word == RESOURCE_HI_WORD
                    || write_word == SAMPLER_LO_WORD
                    || write_word == SAMPLER_HI_WORD;
  assign write_invalidate = write_word == COMMAND_WORD && write_strobe[0] && write_data[0];
  assign write_clear = write_word == COMMAND_WORD && write_strobe[0] && write_data[1];
  assign write_refused = (write_base | write_invalidate) & invalidate_busy;
  assign write_error = write_refused | ~(write_base | write_word == COMMAND_WORD);

  assign resource_low = {shadow_resource_base[31:5], 5'd0};
  assign resource_high = {16'd0, shadow_resource_base[47:32]};
  assign sampler_low = {shadow_sampler_base[31:5], 5'd0};
  assign sampler_high = {16'd0, shadow_sampler_base[47:32]};

  assign resource_low_next = (shadow_resource_base[31:5] & ~byte_mask[31:5]) | (write_data[31:5] & byte_mask[31:5]);
  assign resource_high_next = (shadow_resource_base[47:32] & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
  assign sampler_low_next = (shadow_sampler_base[31:5] & ~byte_mask[31:5]) | (write_data[31:5] & byte_mask[31:5]);
  assign sampler_high_next = (shadow_sampler_base[47:32] & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_resource_base <= 43'd0;
      shadow_sampler_base <= 43'd0;
      invalidate_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else if (write_go && !write_error) begin
      if (write_word == RESOURCE_LO_WORD) begin
        shadow_resource_base[31:5] <= resource_low_next;
      end
      if (write_word == RESOURCE_HI_WORD) begin
        shadow_resource_base[47:32] <= resource_high_next;
      end
      if (write_word == SAMPLER_LO_WORD) begin
        shadow_sampler_base[31:5] <= sampler_low_next;
      end
      if (write_word == SAMPLER_HI_WORD) begin
        shadow_sampler_base[47:32] <= sampler_high_next;
      end
      if (write_invalidate) begin
        invalidate_toggle <= ~invalidate_toggle;
      end
      if (write_clear) begin
        clear_toggle <= ~clear_toggle;
      end
    end
  end

  // write response
  // an invalidate's response waits one more cycle, so that traffic control has
  // closed the input before the master can see the response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_hold <= 1'b0;
    end else if (write_go) begin
      response_valid <= write_error | ~write_invalidate;
      response_hold <= ~write_error & write_invalidate;
      response_error <= write_error;
    end else if (response_hold) begin
      response_valid <= 1'b1;
      response_hold <= 1'b0;
    end else if (axi_bready) begin
      response_valid <= 1'b0;
    end
  end

  // read address
  // The decode starts from a register, because in capture the address arrives too late
  // to pass the decode within one clk period. The response follows a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_word <= 10'd0;
    end else begin
      read_pending <= axi_arvalid && axi_arready;
      if (axi_arvalid && axi_arready) begin
        read_word <= axi_araddr;
      end
    end
  end

  // read decode
  assign status = {27'd0, input_open, |bist_result, bist_done, bist_busy, invalidate_busy};

  always_comb begin
    read_value = 32'd0;
    read_unmapped = 1'b0;
    case (read_word)
      ID_WORD:                 read_value = ID_VALUE;
      STATUS_WORD:             read_value = status;
      COMMAND_WORD:            read_value = 32'd0;
      RESOURCE_LO_WORD:        read_value = resource_low;
      RESOURCE_HI_WORD:        read_value = resource_high;
      SAMPLER_LO_WORD:         read_value = sampler_low;
      SAMPLER_HI_WORD:         read_value = sampler_high;
      ACTIVE_RESOURCE_LO_WORD: read_value = resource_base[31:0];
      ACTIVE_RESOURCE_HI_WORD: read_value = {16'd0, resource_base[47:32]};
      ACTIVE_SAMPLER_LO_WORD:  read_value = sampler_base[31:0];
      ACTIVE_SAMPLER_HI_WORD:  read_value = {16'd0, sampler_base[47:32]};
      BIST_FAIL_LO_WORD:       read_value = bist_result[31:0];
      BIST_FAIL_HI_WORD:       read_value = {24'd0, bist_result[39:32]};
      COUNTER_WORD + 10'd0:    read_value = counts[31:0];
      COUNTER_WORD + 10'd1:    read_value = counts[63:32];
      COUNTER_WORD + 10'd2:    read_value = counts[95:64];
      COUNTER_WORD + 10'd3:    read_value = counts[127:96];
      COUNTER_WORD + 10'd4:    read_value = counts[159:128];
      COUNTER_WORD + 10'd5:    read_value = counts[191:160];
      COUNTER_WORD + 10'd6:    read_value = counts[223:192];
      COUNTER_WORD + 10'd7:    read_value = counts[255:224];
      default:                 read_unmapped = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data <= 32'd0;
      read_error <= 1'b0;
    end else if (read_pending) begin
      read_valid <= 1'b1;
      read_data <= read_value;
      read_error <= read_unmapped;
    end else if (axi_rready) begin
      read_valid <= 1'b0;
    end
  end

endmodule
