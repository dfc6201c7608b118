module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  localparam int WIDTH = 256;

  logic [WIDTH-1:0] memory [0:63];

  // injected stuck-at bit
  // A bench selects it by plusargs (+stuck_bank, +stuck_memory, +stuck_bit, +stuck_value)
  // and the model takes it when its own instance path contains "u_bank<k>" and
  // "u_<memory>", so the same run works on the RTL and on a flattened netlist.
  logic [WIDTH-1:0] stuck_mask;
  logic [WIDTH-1:0] stuck_ones;

  // injected slow word line
  // Selected in the same way by +slow_bank, +slow_memory and +slow_word. The word line of
  // the slow word rises late after a write to the word below it, so a read of the slow word
  // at the next edge returns the data of that write. March C- meets the fault only in its
  // ascending elements, and only if it visits the words in address order.
  int slow_word;
  logic last_write;
  logic [5:0] last_address;
  logic [WIDTH-1:0] last_data;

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

  // single port
  // An unknown enable leaves the output, and the addressed word when a write may have
  // happened, unknown, so that four-state runs see an uncontrolled macro.
  always @(posedge clk) begin
    last_write <= 1'b0;
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
      last_write <= 1'b1;
      last_address <= addr_in;
      last_data <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      if (last_write && int'(addr_in) == slow_word && int'(last_address) == slow_word - 1) begin
        rd_out <= (last_data & ~stuck_mask) | stuck_ones;
      end else begin
        rd_out <= (memory[addr_in] & ~stuck_mask) | stuck_ones;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        memory[addr_in] <= 'x;
      end
    end
  end

endmodule
