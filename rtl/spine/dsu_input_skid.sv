module dsu_input_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ports_enable,
  input  logic         input_open,
  input  logic         hw_valid,
  output logic         hw_ready,
  input  logic [534:0] hw_halfwave,
  output logic         out_valid,
  output logic [534:0] out_halfwave,
  input  logic         out_take
);

  logic [534:0] entry [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         room;
  logic         push;

  // ready comes from the room flop; the gates only close it
  assign hw_ready = room & input_open & ports_enable;
  assign push = hw_valid & hw_ready;

  always_comb begin
    count_next = count;
    if (push && !out_take) begin
      count_next = count + 2'd1;
    end else if (out_take && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      room <= 1'b1;
    end else begin
      count <= count_next;
      room <= count_next != 2'd2;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (out_take) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= hw_halfwave;
    end
  end

  assign out_valid = count != 2'd0;
  assign out_halfwave = entry[read_pointer];

endmodule
