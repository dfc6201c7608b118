module bankdp_bist_harness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [255:0] noise,
  output logic         busy,
  output logic [4:0]   fail,
  output logic         active,
  output logic [5:0]   addr,
  output logic         read,
  output logic         write,
  output logic         wbit,
  output logic [4:0]   select
);

  logic [45:0]  rdata_res_tag;
  logic [45:0]  rdata_smp_tag;
  logic [255:0] rdata_desc;
  logic [63:0]  rdata_smp_lo;
  logic [63:0]  rdata_smp_hi;

  bank_bist_seq u_bist (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .busy          (busy),
    .fail          (fail),
    .active        (active),
    .addr          (addr),
    .read          (read),
    .write         (write),
    .wbit          (wbit),
    .select        (select),
    .rdata_res_tag (rdata_res_tag),
    .rdata_smp_tag (rdata_smp_tag),
    .rdata_desc    (rdata_desc),
    .rdata_smp_lo  (rdata_smp_lo),
    .rdata_smp_hi  (rdata_smp_hi)
  );

  // functional ports carry noise, which the wrappers must ignore while BIST is active
  mem_rf_32x46 u_res_tag (
    .clk         (clk),
    .test_mode   (1'b0),
    .ren         (noise[0]),
    .raddr       (noise[5:1]),
    .rdata       (rdata_res_tag),
    .wen         (noise[6]),
    .waddr       (noise[11:7]),
    .wdata       (noise[57:12]),
    .wmask       (noise[103:58]),
    .bist_active (active),
    .bist_read   (read && select[0]),
    .bist_write  (write && select[0]),
    .bist_addr   (addr[4:0]),
    .bist_wbit   (wbit)
  );

  mem_rf_32x46 u_smp_tag (
    .clk         (clk),
    .test_mode   (1'b0),
    .ren         (noise[104]),
    .raddr       (noise[109:105]),
    .rdata       (rdata_smp_tag),
    .wen         (noise[110]),
    .waddr       (noise[115:111]),
    .wdata       (noise[161:116]),
    .wmask       (noise[207:162]),
    .bist_active (active),
    .bist_read   (read && select[1]),
    .bist_write  (write && select[1]),
    .bist_addr   (addr[4:0]),
    .bist_wbit   (wbit)
  );

  mem_ram_64x256 u_desc (
    .clk         (clk),
    .test_mode   (1'b0),
    .ce          (noise[208]),
    .we          (noise[209]),
    .addr        (noise[215:210]),
    .wdata       (noise),
    .rdata       (rdata_desc),
    .bist_active (active),
    .bist_read   (read && select[2]),
    .bist_write  (write && select[2]),
    .bist_addr   (addr),
    .bist_wbit   (wbit)
  );

  mem_rf_64x64 u_smp_lo (
    .clk         (clk),
    .test_mode   (1'b0),
    .ren         (noise[216]),
    .raddr       (noise[222:217]),
    .rdata       (rdata_smp_lo),
    .wen         (noise[223]),
    .waddr       (noise[229:224]),
    .wdata       (noise[63:0]),
    .wmask       (noise[127:64]),
    .bist_active (active),
    .bist_read   (read && select[3]),
    .bist_write  (write && select[3]),
    .bist_addr   (addr),
    .bist_wbit   (wbit)
  );

  mem_rf_64x64 u_smp_hi (
    .clk         (clk),
    .test_mode   (1'b0),
    .ren         (noise[230]),
    .raddr       (noise[236:231]),
    .rdata       (rdata_smp_hi),
    .wen         (noise[237]),
    .waddr       (noise[243:238]),
    .wdata       (noise[191:128]),
    .wmask       (noise[255:192]),
    .bist_active (active),
    .bist_read   (read && select[4]),
    .bist_write  (write && select[4]),
    .bist_addr   (addr),
    .bist_wbit   (wbit)
  );

endmodule
