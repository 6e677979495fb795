// ============================================================================
// tap_host.sv   IEEE 1149.1 TAP host model
// ============================================================================

`timescale 1ns/1ps

module tap_host (
  input  logic tck,
  input  logic tdo,
  input  logic tap_reset_n,
  input  logic active,
  output logic tms,
  output logic tdi
);

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  longint     edge_count;
  bit         busy;
  int         errors;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    state = TEST_LOGIC_RESET;
    edge_count = 0;
    busy = 1'b0;
    errors = 0;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0.1f ns tap: %s", $realtime, text);
  endfunction

  function automatic tap_state_t next_state(tap_state_t s, logic m);
    case (s)
      TEST_LOGIC_RESET : return m ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : return m ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR        : return m ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR       : return m ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR         : return m ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR         : return m ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR         : return m ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR         : return m ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR        : return m ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR        : return m ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : return m ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR         : return m ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR         : return m ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR         : return m ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR         : return m ? UPDATE_IR : SHIFT_IR;
      default          : return m ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // ==========================================================================
  // Controller state and TDO outside the shift states
  // ==========================================================================

  // TDO changes on the falling edge from the state entered at the rising
  // edge before, so at a rising edge it still shows the state being left.
  always @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      edge_count <= edge_count + 1;
      if (active) begin
        if ($isunknown(tdo))
          fail($sformatf("tdo is unknown in state %s", state.name()));
        else if (state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
          fail($sformatf("tdo is high in state %s", state.name()));
      end
      state <= next_state(state, tms);
    end
  end

  // ==========================================================================
  // Scans
  // ==========================================================================

  task automatic step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic lock();
    while (busy)
      @(posedge tck);
    busy = 1'b1;
  endtask

  task automatic unlock();
    busy = 1'b0;
  endtask

  // Five cycles with TMS high, then Run-Test/Idle
  task automatic reset_by_tms();
    logic ignored;
    lock();
    repeat (5)
      step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    unlock();
  endtask

  // Leaves Test-Logic-Reset for Run-Test/Idle at the next rising edge
  task automatic leave_reset();
    logic ignored;
    lock();
    step(1'b0, 1'b0, ignored);
    unlock();
  endtask

  task automatic idle(input int cycles);
    logic ignored;
    lock();
    repeat (cycles)
      step(state == TEST_LOGIC_RESET, 1'b0, ignored);
    unlock();
  endtask

  // From Run-Test/Idle through Shift-IR and back to Run-Test/Idle
  task automatic ir_scan(input bit [3:0] value, output bit [3:0] captured);
    logic bit_out;
    lock();
    if (state != RUN_TEST_IDLE)
      fail($sformatf("IR scan started in state %s", state.name()));
    step(1'b1, 1'b0, bit_out);
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, value[i], bit_out);
      if ($isunknown(bit_out))
        fail("tdo unknown in Shift-IR");
      captured[i] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    unlock();
  endtask

  // From Run-Test/Idle through Shift-DR and back to Run-Test/Idle, shifting
  // length bits, least significant first
  task automatic dr_scan(input int length, input bit [63:0] value, output bit [63:0] captured);
    logic bit_out;
    lock();
    if (state != RUN_TEST_IDLE)
      fail($sformatf("DR scan started in state %s", state.name()));
    captured = 64'h0;
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], bit_out);
      if ($isunknown(bit_out))
        fail("tdo unknown in Shift-DR");
      captured[i] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    unlock();
  endtask

  // IR scan that rests in Pause-IR after two bits and returns to Shift-IR
  // through Exit2-IR, then rests there again before Update-IR
  task automatic ir_scan_paused(input bit [3:0] value, output bit [3:0] captured);
    logic bit_out;
    lock();
    if (state != RUN_TEST_IDLE)
      fail($sformatf("IR scan started in state %s", state.name()));
    step(1'b1, 1'b0, bit_out);
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      step(i == 1 || i == 3, value[i], bit_out);
      if ($isunknown(bit_out))
        fail("tdo unknown in Shift-IR");
      captured[i] = bit_out;
      if (i == 1) begin
        step(1'b0, 1'b0, bit_out);
        step(1'b0, 1'b0, bit_out);
        step(1'b1, 1'b0, bit_out);
        step(1'b0, 1'b0, bit_out);
      end
    end
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b1, 1'b0, bit_out);
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    unlock();
  endtask

  // DR scan that rests in Pause-DR after bit pause_after - 1 and returns to
  // Shift-DR through Exit2-DR, then rests there again before Update-DR
  task automatic dr_scan_paused(input int length, input int pause_after, input bit [63:0] value,
                                output bit [63:0] captured);
    logic bit_out;
    lock();
    if (state != RUN_TEST_IDLE)
      fail($sformatf("DR scan started in state %s", state.name()));
    captured = 64'h0;
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      step(i == pause_after - 1 || i == length - 1, value[i], bit_out);
      if ($isunknown(bit_out))
        fail("tdo unknown in Shift-DR");
      captured[i] = bit_out;
      if (i == pause_after - 1 && i != length - 1) begin
        step(1'b0, 1'b0, bit_out);
        step(1'b0, 1'b0, bit_out);
        step(1'b1, 1'b0, bit_out);
        step(1'b0, 1'b0, bit_out);
      end
    end
    step(1'b0, 1'b0, bit_out);
    step(1'b1, 1'b0, bit_out);
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    unlock();
  endtask

  // Capture and update with no bit shifted, through Exit1 straight from
  // Capture-DR or Capture-IR
  task automatic empty_scan(input bit instruction);
    logic ignored;
    lock();
    if (state != RUN_TEST_IDLE)
      fail($sformatf("empty scan started in state %s", state.name()));
    step(1'b1, 1'b0, ignored);
    if (instruction)
      step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    unlock();
  endtask

  // A TEST_CTRL write sent whatever the state, for traffic during reset
  task automatic blind_scan(input bit [7:0] value);
    logic     ignored;
    bit [3:0] ir;
    ir = 4'b1000;
    lock();
    step(1'b0, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++)
      step(i == 3, ir[i], ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 8; i++)
      step(i == 7, value[i], ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    unlock();
  endtask

endmodule
