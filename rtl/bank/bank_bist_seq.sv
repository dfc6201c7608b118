module bank_bist_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  output logic [4:0]   fail,
  output logic         active,
  output logic [5:0]   addr,
  output logic         read,
  output logic         write,
  output logic         wbit,
  output logic [4:0]   select,
  input  logic [45:0]  rdata_res_tag,
  input  logic [45:0]  rdata_smp_tag,
  input  logic [255:0] rdata_desc,
  input  logic [63:0]  rdata_smp_lo,
  input  logic [63:0]  rdata_smp_hi
);

  // march elements
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_READ_ZERO = 3'd1;
  localparam logic [2:0] UP_READ_ONE = 3'd2;
  localparam logic [2:0] DOWN_READ_ZERO = 3'd3;
  localparam logic [2:0] DOWN_READ_ONE = 3'd4;
  localparam logic [2:0] READ_ZERO = 3'd5;

  logic       running;
  logic [2:0] element;
  logic       second;

  // current operation
  logic paired;
  logic descending;
  logic expect_one;

  assign paired = (element != WRITE_ZERO) && (element != READ_ZERO);
  assign descending = (element == DOWN_READ_ZERO) || (element == DOWN_READ_ONE);
  assign expect_one = (element == UP_READ_ONE) || (element == DOWN_READ_ONE);

  assign active = busy;
  assign read = running && (element == READ_ZERO || (paired && !second));
  assign write = running && (element == WRITE_ZERO || (paired && second));
  assign wbit = paired && !expect_one;
  assign select = {3'b111, !addr[5], !addr[5]};

  // sequence
  logic       element_done;
  logic       address_done;
  logic [2:0] next_element;

  always_comb begin
    case (element)
      WRITE_ZERO: next_element = UP_READ_ZERO;
      UP_READ_ZERO: next_element = UP_READ_ONE;
      UP_READ_ONE: next_element = DOWN_READ_ZERO;
      DOWN_READ_ZERO: next_element = DOWN_READ_ONE;
      default: next_element = READ_ZERO;
    endcase
  end

  assign address_done = descending ? (addr == 6'd0) : (addr == 6'd63);
  assign element_done = address_done && (second || !paired);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= WRITE_ZERO;
      second <= 1'b0;
      addr <= 6'd0;
    end else if (!running) begin
      if (start && !busy) begin
        running <= 1'b1;
        element <= WRITE_ZERO;
        second <= 1'b0;
        addr <= 6'd0;
      end
    end else if (element_done) begin
      running <= (element != READ_ZERO);
      element <= next_element;
      second <= 1'b0;
      addr <= (next_element == DOWN_READ_ZERO || next_element == DOWN_READ_ONE) ? 6'd63 : 6'd0;
    end else if (paired && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      addr <= descending ? (addr - 6'd1) : (addr + 6'd1);
    end
  end

  // compare, one cycle after the read
  logic       compare_valid;
  logic       compare_expect;
  logic [4:0] compare_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_expect <= 1'b0;
      compare_select <= 5'd0;
    end else begin
      compare_valid <= read;
      compare_expect <= expect_one;
      compare_select <= select;
    end
  end

  logic [4:0] mismatch;

  assign mismatch[0] = (rdata_res_tag != {46{compare_expect}});
  assign mismatch[1] = (rdata_smp_tag != {46{compare_expect}});
  assign mismatch[2] = (rdata_desc != {256{compare_expect}});
  assign mismatch[3] = (rdata_smp_lo != {64{compare_expect}});
  assign mismatch[4] = (rdata_smp_hi != {64{compare_expect}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 5'd0;
    end else if (start && !busy) begin
      fail <= 5'd0;
    end else if (compare_valid) begin
      fail <= fail | (mismatch & compare_select);
    end
  end

  assign busy = running || compare_valid;

endmodule
