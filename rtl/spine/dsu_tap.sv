module dsu_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_request_n,
  input  logic        bist_done,
  input  logic [39:0] bist_result
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  RUN_BIST = 4'b0010;
  localparam logic [3:0]  BIST_RESULT = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D5B_0001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [40:0] data_shift;
  logic [40:0] data_shifted;
  logic [40:0] data_capture;
  logic        done_sync;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (!rst_n) begin
      instruction_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IDCODE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge tck) begin
    if (!rst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // data registers
  // one shift register serves all three, and tdi enters at the top bit of the selected length
  cell_sync u_done_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  always_comb begin
    case (instruction)
      IDCODE:      data_capture = {9'd0, IDCODE_VALUE};
      BIST_RESULT: data_capture = done_sync ? {bist_result, 1'b1} : 41'd0;
      default:     data_capture = 41'd0;
    endcase
  end

  always_comb begin
    data_shifted = {tdi, data_shift[40:1]};
    if (instruction == IDCODE) begin
      data_shifted[31] = tdi;
    end else if (instruction != BIST_RESULT) begin
      data_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      data_shift <= 41'd0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // test data out, on the falling edge
  always_ff @(negedge tck) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // bist request, held while in run-test/idle with RUN_BIST
  always_ff @(posedge tck) begin
    if (!rst_n) begin
      bist_request_n <= 1'b1;
    end else begin
      bist_request_n <= !(state_next == RUN_TEST_IDLE && instruction == RUN_BIST);
    end
  end

endmodule
