module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  localparam int WIDTH = 64;

  logic [WIDTH-1:0] memory [0:63];

  // injected stuck-at bit
  // A bench selects it by plusargs (+stuck_bank, +stuck_memory, +stuck_bit, +stuck_value)
  // and the model takes it when its own instance path contains "u_bank<k>" and
  // "u_<memory>", so the same run works on the RTL and on a flattened netlist.
  logic [WIDTH-1:0] stuck_mask;
  logic [WIDTH-1:0] stuck_ones;

  // injected slow word line
  // Selected in the same way by +slow_bank, +slow_memory and +slow_word. The read word line
  // of the slow word rises late after a write to the word below it, so a read of the slow
  // word at the next edge returns the data of that write. March C- meets the fault only in
  // its ascending elements, and only if it visits the words in address order.
  int slow_word;
  logic last_write;
  logic [5:0] last_address;
  logic [WIDTH-1:0] last_data;

  // reserved-bit copies
  // With +reserved_copies the bench's heap repeats bits [75:64] of each sampler state in its
  // reserved bits [127:76], and the high sampler-state macro checks every word written to it.
  // BIST words, all zeros or all ones, fit the rule too. Writes on the first 32 edges are not
  // checked, because a gate-level run from a random start may write random words before the
  // bank's reset has acted.
  bit check_copies;
  int write_edges;

  function automatic logic [63:0] with_copies(logic [11:0] low);
    return {low[3:0], {4{low}}, low};
  endfunction

  function automatic bit path_contains(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    string memory_name;
    int bank;
    int bit_index;
    int value;
    stuck_mask = '0;
    stuck_ones = '0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_memory=%s", memory_name)) begin
      if (!$value$plusargs("stuck_bank=%d", bank)) begin
        bank = -1;
      end
      if (!$value$plusargs("stuck_bit=%d", bit_index)) begin
        bit_index = 0;
      end
      if (!$value$plusargs("stuck_value=%d", value)) begin
        value = 0;
      end
      if (path_contains(path, {"u_", memory_name}) && (bank < 0 || path_contains(path, $sformatf("u_bank%0d", bank)))) begin
        if (bit_index < 0 || bit_index >= WIDTH) begin
          $error("%s: stuck bit %0d outside the word", path, bit_index);
        end else begin
          stuck_mask[bit_index] = 1'b1;
          stuck_ones[bit_index] = (value != 0);
          $display("%s: bit %0d stuck at %0d", path, bit_index, value != 0);
        end
      end
    end
    check_copies = $test$plusargs("reserved_copies") && path_contains(path, "u_smp_hi");
    if (check_copies) begin
      $display("%s: checking reserved-bit copies in written words", path);
    end
    write_edges = 0;
    slow_word = -1;
    if ($value$plusargs("slow_memory=%s", memory_name)) begin
      if (!$value$plusargs("slow_bank=%d", bank)) begin
        bank = -1;
      end
      if (!$value$plusargs("slow_word=%d", value)) begin
        value = 0;
      end
      if (path_contains(path, {"u_", memory_name}) && (bank < 0 || path_contains(path, $sformatf("u_bank%0d", bank)))) begin
        if (value < 1 || value > 63) begin
          $error("%s: slow word %0d has no word below it", path, value);
        end else begin
          slow_word = value;
          $display("%s: word %0d slow after a write to word %0d", path, value, value - 1);
        end
      end
    end
  end

  // write port, bit mask
  always @(posedge wclk) begin
    if (write_edges < 32) begin
      write_edges <= write_edges + 1;
    end
    last_write <= 1'b0;
    if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      last_write <= 1'b1;
      last_address <= waddr_in;
      last_data <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (check_copies && write_edges == 32 && wdata_in !== with_copies(wdata_in[11:0])) begin
        $error("word %0d written as %h, whose reserved bits are not copies of bits [11:0]", waddr_in, wdata_in);
      end
    end else if (wen_in !== 1'b0) begin
      memory[waddr_in] <= 'x;
    end
  end

  // read port
  // A read of the word written at the same edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (last_write && int'(raddr_in) == slow_word && int'(last_address) == slow_word - 1) begin
        rdata_out <= (last_data & ~stuck_mask) | stuck_ones;
      end else begin
        rdata_out <= (memory[raddr_in] & ~stuck_mask) | stuck_ones;
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
