module dsu_order_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write,
  input  logic [2:0] write_bank,
  input  logic       pop,
  output logic       full,
  output logic       head_valid,
  output logic [7:0] head_select
);

  logic [2:0] entry [16];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [4:0] count;
  logic [4:0] count_next;
  logic [2:0] head_next;

  always_comb begin
    count_next = count;
    if (write && !pop) begin
      count_next = count + 5'd1;
    end else if (pop && !write) begin
      count_next = count - 5'd1;
    end
  end

  assign read_pointer_next = read_pointer + {3'd0, pop};

  // the entry written this cycle is the next head when nothing older remains
  always_comb begin
    head_next = entry[read_pointer_next];
    if (count == {4'd0, pop}) begin
      head_next = write_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      full <= 1'b0;
      head_valid <= 1'b0;
      head_select <= 8'd0;
    end else begin
      count <= count_next;
      full <= count_next == 5'd16;
      head_valid <= count_next != 5'd0;
      read_pointer <= read_pointer_next;
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      head_select <= 8'd0;
      if (count_next != 5'd0) begin
        head_select[head_next] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_pointer] <= write_bank;
    end
  end

endmodule
