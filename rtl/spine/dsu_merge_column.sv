module dsu_merge_column (
  input  logic [281:0] west,
  input  logic         take_north,
  input  logic [281:0] record_north,
  input  logic         take_south,
  input  logic [281:0] record_south,
  output logic [281:0] east
);

  assign east = west | ({282{take_north}} & record_north) | ({282{take_south}} & record_south);

endmodule
