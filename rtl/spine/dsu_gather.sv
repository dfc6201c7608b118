module dsu_gather (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ports_enable,
  input  logic [7:0]       rec_announce,
  output logic [7:0]       rec_take,
  input  logic [7:0][281:0] bank_record,
  input  logic             head_valid,
  input  logic [7:0]       head_select,
  output logic             order_pop,
  output logic             busy,
  output logic             rec_valid,
  input  logic             rec_ready,
  output logic [281:0]     rec_data
);

  localparam logic [2:0] EAST_ENTRIES = 3'd3;

  logic [2:0]   announced [8];
  logic [2:0]   announced_next [8];
  logic [7:0]   pending;
  logic         room;
  logic [7:0]   took;
  logic         took_any;
  logic [281:0] merged [4];
  logic [281:0] east [3];
  logic [1:0]   east_count;
  logic [1:0]   east_count_next;
  logic [2:0]   east_write;
  logic [2:0]   east_read;
  logic         east_pop;
  logic         east_valid;

  // take from the head bank, with this cycle's announcement counted
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign rec_take[bank] = room & head_valid & head_select[bank] & (pending[bank] | rec_announce[bank]);

    always_comb begin
      announced_next[bank] = announced[bank];
      if (rec_announce[bank] && !rec_take[bank]) begin
        announced_next[bank] = announced[bank] + 3'd1;
      end else if (rec_take[bank] && !rec_announce[bank]) begin
        announced_next[bank] = announced[bank] - 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        announced[bank] <= 3'd0;
        pending[bank] <= 1'b0;
      end else begin
        announced[bank] <= announced_next[bank];
        pending[bank] <= announced_next[bank] != 3'd0;
      end
    end
  end

  assign order_pop = rec_take != 8'd0;

  // merge, one column of banks (k north, k + 4 south) at a time, west to east
  // Synthesis keeps each column whole. A merge grouped freely carried the west banks' records
  // across the middle of the spine, where this carries one 282-bit bus.
  dsu_merge_column u_column0 (
    .west         (282'd0),
    .take_north   (took[0]),
    .record_north (bank_record[0]),
    .take_south   (took[4]),
    .record_south (bank_record[4]),
    .east         (merged[0])
  );

  dsu_merge_column u_column1 (
    .west         (merged[0]),
    .take_north   (took[1]),
    .record_north (bank_record[1]),
    .take_south   (took[5]),
    .record_south (bank_record[5]),
    .east         (merged[1])
  );

  dsu_merge_column u_column2 (
    .west         (merged[1]),
    .take_north   (took[2]),
    .record_north (bank_record[2]),
    .take_south   (took[6]),
    .record_south (bank_record[6]),
    .east         (merged[2])
  );

  dsu_merge_column u_column3 (
    .west         (merged[2]),
    .take_north   (took[3]),
    .record_north (bank_record[3]),
    .take_south   (took[7]),
    .record_south (bank_record[7]),
    .east         (merged[3])
  );

  assign took_any = took != 8'd0;
  // no record is offered from the moment rst_n asserts
  assign rec_valid = east_valid & ports_enable;
  assign east_pop = rec_valid & rec_ready;

  always_comb begin
    east_count_next = east_count;
    if (took_any && !east_pop) begin
      east_count_next = east_count + 2'd1;
    end else if (east_pop && !took_any) begin
      east_count_next = east_count - 2'd1;
    end
  end

  // a take is decided two edges before its record lands, and rec_ready is not
  // used in that decision, so the buffer holds a full round trip of three.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      took <= 8'd0;
      east_count <= 2'd0;
      east_write <= 3'b001;
      east_read <= 3'b001;
      east_valid <= 1'b0;
      room <= 1'b1;
    end else begin
      took <= rec_take;
      east_count <= east_count_next;
      east_valid <= east_count_next != 2'd0;
      if (took_any) begin
        east_write <= {east_write[1:0], east_write[2]};
      end
      if (east_pop) begin
        east_read <= {east_read[1:0], east_read[2]};
      end
      room <= {1'b0, east_count_next} + {2'd0, order_pop} < EAST_ENTRIES;
    end
  end

  // east buffer with one-hot pointers. rec_ready moves only the read pointer,
  // because its late arrival can't reach the 282 enables of a shifting buffer.
  for (genvar index = 0; index < 3; index++) begin : g_east
    always_ff @(posedge clk) begin
      if (took_any && east_write[index]) begin
        east[index] <= merged[3];
      end
    end
  end

  assign rec_data = ({282{east_read[0]}} & east[0]) | ({282{east_read[1]}} & east[1]) | ({282{east_read[2]}} & east[2]);

  assign busy = pending != 8'd0 || took_any || east_count != 2'd0;

endmodule
