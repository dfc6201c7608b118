module bank_req_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [55:0] in_request,
  input  logic        pop,
  output logic        out_valid,
  output logic [55:0] out_request,
  output logic        credit
);

  logic [55:0] entry [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;

  // storage
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_pointer] <= in_request;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (in_valid && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !in_valid) begin
        count <= count - 3'd1;
      end
      credit <= pop;
    end
  end

  assign out_valid = (count != 3'd0);
  assign out_request = entry[read_pointer];

endmodule
