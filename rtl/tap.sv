// ============================================================================
// tap.sv   1149.1 TAP controller with test control register
// ============================================================================

module tap (
  input  logic tck,
  input  logic rst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic stress_request
);

  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_TEST_CTRL = 4'b1000;
  localparam logic [31:0] IDCODE       = 32'h14A4C001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [7:0]  test_ctrl;

  // ==========================================================================
  // Controller
  // ==========================================================================

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= 4'd0;
      ir <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end

      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // IDCODE, TEST_CTRL and BYPASS share one shift register, entered at the
  // selected register's top bit
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      unique case (ir)
        IR_IDCODE:    dr_shift <= IDCODE;
        IR_TEST_CTRL: dr_shift <= {24'd0, test_ctrl};
        default:      dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      unique case (ir)
        IR_IDCODE:    dr_shift <= {tdi, dr_shift[31:1]};
        IR_TEST_CTRL: dr_shift[7:0] <= {tdi, dr_shift[7:1]};
        default:      dr_shift[0] <= tdi;
      endcase
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      test_ctrl <= 8'd0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_ctrl <= 8'd0;
    end else if (state == UPDATE_DR && ir == IR_TEST_CTRL) begin
      test_ctrl <= dr_shift[7:0];
    end
  end

  assign stress_request = test_ctrl[0];

  // ==========================================================================
  // Test data output
  // ==========================================================================

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
