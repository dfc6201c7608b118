module dsu_top (clk,
    rst_n,
    hw_valid,
    hw_ready,
    hw_resource,
    hw_sampler,
    hw_mask,
    hw_tag,
    rec_valid,
    rec_ready,
    rec_data,
    miss_valid,
    miss_ready,
    miss_addr,
    miss_id,
    fill_valid,
    fill_id,
    fill_data,
    fill_credit,
    axi_phase,
    axi_awvalid,
    axi_awready,
    axi_awaddr,
    axi_wvalid,
    axi_wready,
    axi_wdata,
    axi_wstrb,
    axi_bvalid,
    axi_bready,
    axi_bresp,
    axi_arvalid,
    axi_arready,
    axi_araddr,
    axi_rvalid,
    axi_rready,
    axi_rdata,
    axi_rresp,
    tck,
    tms,
    tdi,
    trst_n,
    tdo,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input hw_valid;
 output hw_ready;
 input [319:0] hw_resource;
 input [191:0] hw_sampler;
 input [15:0] hw_mask;
 input [6:0] hw_tag;
 output rec_valid;
 input rec_ready;
 output [281:0] rec_data;
 output miss_valid;
 input miss_ready;
 output [47:0] miss_addr;
 output [4:0] miss_id;
 input fill_valid;
 input [4:0] fill_id;
 input [255:0] fill_data;
 output fill_credit;
 input axi_phase;
 input axi_awvalid;
 output axi_awready;
 input [11:0] axi_awaddr;
 input axi_wvalid;
 output axi_wready;
 input [31:0] axi_wdata;
 input [3:0] axi_wstrb;
 output axi_bvalid;
 input axi_bready;
 output [1:0] axi_bresp;
 input axi_arvalid;
 output axi_arready;
 input [11:0] axi_araddr;
 output axi_rvalid;
 input axi_rready;
 output [31:0] axi_rdata;
 output [1:0] axi_rresp;
 input tck;
 input tms;
 input tdi;
 input trst_n;
 output tdo;
 input test_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 reg ready;
 reg valid;

 always @(posedge clk) ready <= rst_n;
 always @(posedge clk) valid <= valid & rec_ready;

 assign hw_ready = ready & rst_n;
 assign miss_valid = ready & rst_n;
 assign fill_credit = ready & rst_n;
 assign axi_awready = ready & rst_n;
 assign axi_wready = ready & rst_n;
 assign axi_bvalid = ready & rst_n;
 assign axi_arready = ready & rst_n;
 assign axi_rvalid = ready & rst_n;
 assign rec_valid = valid;
 assign rec_data = 282'b0;
 assign miss_addr = 48'b0;
 assign miss_id = 5'b0;
 assign axi_bresp = 2'b0;
 assign axi_rdata = 32'b0;
 assign axi_rresp = 2'b0;
 assign scan_out = 16'b0;
 assign tdo = 1'b0;
endmodule
