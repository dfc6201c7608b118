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
  end

  // single port
  // An unknown enable leaves the output, and the addressed word when a write may have
  // happened, unknown, so that four-state runs see an uncontrolled macro.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= (memory[addr_in] & ~stuck_mask) | stuck_ones;
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        memory[addr_in] <= 'x;
      end
    end
  end

endmodule
