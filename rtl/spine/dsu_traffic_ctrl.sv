module dsu_traffic_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        invalidate_toggle,
  output logic        invalidate_done_toggle,
  input  logic [47:5] shadow_resource_base,
  input  logic [47:5] shadow_sampler_base,
  output logic [47:0] resource_base,
  output logic [47:0] sampler_base,
  input  logic        bist_pending,
  output logic        bist_begin,
  output logic        bist_end,
  input  logic        spine_idle,
  input  logic [7:0]  bank_idle,
  input  logic [7:0]  bank_bist_busy,
  output logic        input_open,
  output logic        bank_inv_clear,
  output logic        bank_bist_start
);

  typedef enum logic [2:0] {
    OPEN,
    INVALIDATE_DRAIN,
    INVALIDATE_CLEAR,
    BIST_DRAIN,
    BIST_RUN,
    BIST_CLEAR
  } traffic_state_t;

  // idle cycles needed after the close
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  traffic_state_t state;
  logic           invalidate_pending;
  logic           all_idle;
  logic [2:0]     idle_count;
  logic           drained;
  logic [7:0]     busy;
  logic [7:0]     busy_seen;
  logic           bist_over;
  logic [47:5]    active_resource;
  logic [47:5]    active_sampler;

  assign invalidate_pending = invalidate_toggle ^ invalidate_done_toggle;

  // drain detection
  // the input stage may take one half-wave in the cycle the gate closes, and the idle
  // flags are registered here and may lag the spine. The count therefore starts at the
  // close and needs idle on every following cycle. Three cycles cover a registered gate
  // and a registered idle flag in the spine, and two more are kept in hand
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_idle <= 1'b0;
      busy <= 8'd0;
    end else begin
      all_idle <= spine_idle & (&bank_idle);
      busy <= bank_bist_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 3'd0;
    end else if (state != INVALIDATE_DRAIN && state != BIST_DRAIN) begin
      idle_count <= 3'd0;
    end else if (!all_idle) begin
      idle_count <= 3'd0;
    end else if (idle_count != DRAIN_CYCLES) begin
      idle_count <= idle_count + 3'd1;
    end
  end

  assign drained = idle_count == DRAIN_CYCLES;

  // bist completion
  // every bank must have raised busy and dropped it again, since the banks need not
  // start in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen <= 8'd0;
    end else if (state != BIST_RUN) begin
      busy_seen <= 8'd0;
    end else begin
      busy_seen <= busy_seen | busy;
    end
  end

  assign bist_over = (&busy_seen) && (busy == 8'd0);

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OPEN;
      input_open <= 1'b1;
      invalidate_done_toggle <= 1'b0;
      bank_inv_clear <= 1'b0;
      bank_bist_start <= 1'b0;
      bist_begin <= 1'b0;
      bist_end <= 1'b0;
      active_resource <= 43'd0;
      active_sampler <= 43'd0;
    end else begin
      bank_inv_clear <= 1'b0;
      bank_bist_start <= 1'b0;
      bist_begin <= 1'b0;
      bist_end <= 1'b0;

      case (state)
        OPEN: begin
          if (invalidate_pending) begin
            state <= INVALIDATE_DRAIN;
            input_open <= 1'b0;
          end else if (bist_pending) begin
            state <= BIST_DRAIN;
            input_open <= 1'b0;
          end
        end

        INVALIDATE_DRAIN: begin
          if (drained) begin
            state <= INVALIDATE_CLEAR;
            active_resource <= shadow_resource_base;
            active_sampler <= shadow_sampler_base;
            bank_inv_clear <= 1'b1;
          end
        end

        // the input stays closed when a bist request is already waiting
        INVALIDATE_CLEAR: begin
          invalidate_done_toggle <= ~invalidate_done_toggle;
          if (bist_pending) begin
            state <= BIST_DRAIN;
          end else begin
            state <= OPEN;
            input_open <= 1'b1;
          end
        end

        BIST_DRAIN: begin
          if (drained) begin
            state <= BIST_RUN;
            bank_bist_start <= 1'b1;
            bist_begin <= 1'b1;
          end
        end

        BIST_RUN: begin
          if (bist_over) begin
            state <= BIST_CLEAR;
            bank_inv_clear <= 1'b1;
            bist_end <= 1'b1;
          end
        end

        BIST_CLEAR: begin
          if (invalidate_pending) begin
            state <= INVALIDATE_DRAIN;
          end else begin
            state <= OPEN;
            input_open <= 1'b1;
          end
        end

        default: begin
          state <= OPEN;
          input_open <= 1'b1;
        end
      endcase
    end
  end

  assign resource_base = {active_resource, 5'd0};
  assign sampler_base = {active_sampler, 5'd0};

endmodule
