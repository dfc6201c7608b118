// throwaway stand-in for the control unit, for the spine's unit bench only
module dsu_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        axi_phase,
  output logic        core_rst_n,
  output logic        ports_enable,
  input  logic        axi_awvalid, output logic axi_awready, input logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,  output logic axi_wready,  input logic [31:0] axi_wdata, input logic [3:0] axi_wstrb,
  output logic        axi_bvalid,  input  logic axi_bready,  output logic [1:0] axi_bresp,
  input  logic        axi_arvalid, output logic axi_arready, input logic [11:0] axi_araddr,
  output logic        axi_rvalid,  input  logic axi_rready,  output logic [31:0] axi_rdata, output logic [1:0] axi_rresp,
  input  logic        tck, input logic tms, input logic tdi, input logic trst_n, output logic tdo,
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

  logic [1:0] sync;
  logic       hold_closed;
  logic [31:0] count [8];

  initial hold_closed = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync <= 2'd0;
    end else begin
      sync <= {sync[0], 1'b1};
    end
  end

  assign core_rst_n = sync[1];
  assign ports_enable = rst_n & core_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      input_open <= 1'b0;
      for (int index = 0; index < 8; index++) begin
        count[index] <= 32'd0;
      end
    end else begin
      input_open <= !hold_closed;
      count[0] <= count[0] + {31'd0, event_halfwave};
      count[1] <= count[1] + {31'd0, event_partition};
      count[2] <= count[2] + {31'd0, event_record};
      count[3] <= count[3] + {31'd0, event_resource_miss};
      count[4] <= count[4] + {31'd0, event_sampler_miss};
      count[5] <= count[5] + {31'd0, event_fill};
      count[6] <= count[6] + {31'd0, event_fill_drop};
      count[7] <= count[7] + {31'd0, event_stall};
    end
  end

  assign resource_base = 48'hA123_4567_8920;
  assign sampler_base = 48'h0000_BEEF_0040;
  assign bank_inv_clear = 1'b0;
  assign bank_bist_start = 1'b0;
  assign axi_awready = 1'b0;
  assign axi_wready = 1'b0;
  assign axi_bvalid = 1'b0;
  assign axi_bresp = 2'd0;
  assign axi_arready = 1'b0;
  assign axi_rvalid = 1'b0;
  assign axi_rdata = 32'd0;
  assign axi_rresp = 2'd0;
  assign tdo = 1'b0;

endmodule
