// throwaway bank for the spine's unit bench, with the bank's hit timing and credits.
// a request with resource bit 19 set misses: it sends one line request (a sampler
// line when bit 18 is set), blocks the bank until its fill, and carries
// fill_data[63:0] in record bits [125:62]. fill_dropped pulses at the second edge after
// the fill, as the bank's does, and the bench sets refuse_fills to have every fill dropped.
module dsu_bank (
  input  logic         clk, input logic rst_n, input logic test_mode, input logic scan_en,
  input  logic [1:0]   scan_in, output logic [1:0] scan_out,
  input  logic         req_valid, input logic [19:0] req_resource, input logic [11:0] req_sampler,
  input  logic [15:0]  req_lanes, input logic [6:0] req_tag, input logic req_last,
  output logic         req_credit,
  output logic         rec_announce, input logic rec_take, output logic [281:0] rec_data,
  output logic         miss_valid, output logic miss_sampler, output logic [19:0] miss_handle, output logic [1:0] miss_index,
  input  logic         miss_credit,
  input  logic         fill_valid, input logic [1:0] fill_index, input logic [255:0] fill_data,
  output logic         fill_dropped,
  input  logic         inv_clear, output logic inv_idle,
  input  logic         bist_start, output logic bist_busy, output logic [4:0] bist_fail
);

  typedef struct packed {
    logic [19:0] resource;
    logic [11:0] sampler;
    logic [15:0] lanes;
    logic [6:0]  tag;
    logic        last;
  } request_t;

  request_t     fifo [$];
  request_t     stage [4];
  logic [3:0]   stage_valid;
  logic [281:0] stage_record [4];
  logic [281:0] queue [$];
  logic         have_credit;
  logic         waiting;
  logic         requested;
  logic [1:0]   slot;
  logic [63:0]  filled;
  logic         got_fill;
  int           in_flight;
  logic [2:0]   bank_number;
  logic         bank_known;
  logic         drop_seen;
  bit           refuse_fills = 1'b0;

  assign scan_out = 2'd0;
  assign bist_busy = 1'b0;
  assign bist_fail = 5'd0;
  assign inv_idle = fifo.size() == 0 && stage_valid == 4'd0 && queue.size() == 0 && !waiting;

  function automatic logic [281:0] make_record(request_t request, logic missed, logic [63:0] data);
    logic [281:0] record;
    record = '0;
    record[6:0] = request.tag;
    record[22:7] = request.lanes;
    record[23] = request.last;
    record[45:26] = request.resource;
    record[57:46] = request.sampler;
    record[60:58] = bank_number;
    record[61] = missed;
    record[125:62] = data;
    return record;
  endfunction

  always @(posedge clk) begin
    logic pop;
    logic [281:0] record;
    req_credit <= 1'b0;
    rec_announce <= 1'b0;
    miss_valid <= 1'b0;
    fill_dropped <= 1'b0;
    drop_seen <= 1'b0;
    if (!rst_n) begin
      fifo.delete();
      queue.delete();
      stage_valid <= 4'd0;
      have_credit <= 1'b1;
      waiting <= 1'b0;
      requested <= 1'b0;
      got_fill <= 1'b0;
      slot <= 2'd0;
      bank_known <= 1'b0;
    end else begin
      if (rec_take) begin
        if (queue.size() == 0) begin
          $error("bank %0d: take with an empty output queue", bank_number);
        end else begin
          rec_data <= queue.pop_front();
        end
      end
      if (miss_credit) begin
        have_credit <= 1'b1;
      end
      fill_dropped <= drop_seen;
      if (fill_valid) begin
        if (requested && fill_index == slot && !got_fill && !refuse_fills) begin
          got_fill <= 1'b1;
          filled <= fill_data[63:0];
        end else begin
          drop_seen <= 1'b1;
        end
      end

      // output queue write and announce
      if (stage_valid[3]) begin
        queue.push_back(stage_record[3]);
        rec_announce <= 1'b1;
      end
      for (int index = 3; index > 0; index--) begin
        stage[index] <= stage[index - 1];
        stage_record[index] <= stage_record[index - 1];
      end
      stage_valid <= {stage_valid[2:0], 1'b0};

      // FIFO head into the pipeline, held for room in the output queue
      in_flight = queue.size() + (stage_valid[0] ? 1 : 0) + (stage_valid[1] ? 1 : 0) + (stage_valid[2] ? 1 : 0) + (stage_valid[3] ? 1 : 0) - (rec_take ? 1 : 0);
      pop = 1'b0;
      if (fifo.size() != 0 && in_flight < 6) begin
        if (fifo[0].resource[19] && !got_fill) begin
          waiting <= 1'b1;
          if (!requested && have_credit) begin
            miss_valid <= 1'b1;
            miss_sampler <= fifo[0].resource[18];
            miss_handle <= fifo[0].resource[18] ? {8'd0, fifo[0].sampler} : fifo[0].resource;
            miss_index <= slot;
            have_credit <= 1'b0;
            requested <= 1'b1;
          end
        end else begin
          pop = 1'b1;
          record = make_record(fifo[0], fifo[0].resource[19], fifo[0].resource[19] ? filled : 64'd0);
          stage[0] <= fifo[0];
          stage_record[0] <= record;
          stage_valid[0] <= 1'b1;
          req_credit <= 1'b1;
          if (fifo[0].resource[19]) begin
            got_fill <= 1'b0;
            requested <= 1'b0;
            waiting <= 1'b0;
            slot <= slot + 2'd1;
          end
          void'(fifo.pop_front());
        end
      end

      // request register
      if (req_valid) begin
        if (fifo.size() - (pop ? 1 : 0) >= 4) begin
          $error("bank %0d: request without a credit", bank_number);
        end
        if (bank_known && req_resource[2:0] != bank_number) begin
          $error("bank %0d: request for bank %0d", bank_number, req_resource[2:0]);
        end
        bank_known <= 1'b1;
        bank_number <= req_resource[2:0];
        fifo.push_back('{req_resource, req_sampler, req_lanes, req_tag, req_last});
      end
    end
  end

endmodule
