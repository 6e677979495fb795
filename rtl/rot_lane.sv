// ============================================================================
// rot_lane.sv   rotation lane: two multipliers and accumulator
// ============================================================================

module rot_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Operand registers
  input  logic        load_a,
  input  logic        load_b,
  input  logic [31:0] load_data,
  input  logic        field_a,
  input  logic        field_b,
  input  logic [15:0] load_field,

  // Pass set-up, one cycle ahead of stage 1
  input  logic        setup,
  input  logic        setup_dual,
  input  logic        setup_xb,
  input  logic [16:0] setup_ya,
  input  logic [16:0] setup_yb,
  input  logic [1:0]  setup_acc,
  input  logic [1:0]  setup_round,

  output logic [31:0] result32,
  output logic [15:0] result16,
  output logic [31:0] raw,

  // Terms of the engine's root gate
  output logic        clock_needed
);

  // Stage 2 adds nothing or the previous sum s. For the rank-one update it
  // adds 2^16 (a - floor(s / 2^16)) with s = a f + 2^15, so that one
  // rounding at bit 16 gives a - floor(s / 2^16) + floor((h y + 2^15) / 2^16).
  localparam logic [1:0] ACC_SUM    = 2'd1;
  localparam logic [1:0] ACC_UPDATE = 2'd2;

  logic        gclk_a;
  logic        gclk_b;
  logic        gclk_set;
  logic        gclk_s1;
  logic        gclk_s2;
  logic        gclk_valid;

  logic [31:0] a_q;
  logic [31:0] b_q;

  logic        set_q;
  logic        dual_q;
  logic        xb_q;
  logic [16:0] ya_q;
  logic [16:0] yb_q;
  logic [1:0]  acc_q;
  logic [1:0]  round_q;

  logic        s1_valid;
  logic        s1_dual;
  logic [1:0]  s1_acc;
  logic [1:0]  s1_round;
  logic signed [24:0] s1_ah;
  logic signed [26:0] s1_al;
  logic signed [24:0] s1_bh;
  logic signed [26:0] s1_bl;

  logic signed [49:0] s2;
  logic               s2_update;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  clock_gate u_gate_a (
    .clk     (clk),
    .en      (load_a | field_a),
    .test_en (scan_en),
    .gclk    (gclk_a)
  );

  clock_gate u_gate_b (
    .clk     (clk),
    .en      (load_b | field_b),
    .test_en (scan_en),
    .gclk    (gclk_b)
  );

  clock_gate u_gate_set (
    .clk     (clk),
    .en      (setup),
    .test_en (scan_en),
    .gclk    (gclk_set)
  );

  clock_gate u_gate_s1 (
    .clk     (clk),
    .en      (set_q),
    .test_en (scan_en),
    .gclk    (gclk_s1)
  );

  clock_gate u_gate_s2 (
    .clk     (clk),
    .en      (s1_valid),
    .test_en (scan_en),
    .gclk    (gclk_s2)
  );

  clock_gate u_gate_valid (
    .clk     (clk),
    .en      (!rst_n || setup || set_q || s1_valid),
    .test_en (scan_en),
    .gclk    (gclk_valid)
  );

  // ---------------------------------------------------------------------------
  // Operands and pass set-up
  // ---------------------------------------------------------------------------

  // Eigenvector entries arrive on their own path, because an entry can be
  // loaded in the same cycle as a class matrix operand of another pass.
  always_ff @(posedge gclk_a) begin
    a_q <= field_a ? 32'($signed(load_field)) : load_data;
  end

  always_ff @(posedge gclk_b) begin
    b_q <= field_b ? 32'($signed(load_field)) : load_data;
  end

  always_ff @(posedge gclk_valid or negedge rst_n) begin
    if (!rst_n) begin
      set_q    <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      set_q    <= setup;
      s1_valid <= set_q;
    end
  end

  // Loads and set-ups come from the plan, a job or stress mode, whose own
  // terms cover them
  assign clock_needed = set_q || s1_valid;

  always_ff @(posedge gclk_set) begin
    dual_q  <= setup_dual;
    xb_q    <= setup_xb;
    ya_q    <= setup_ya;
    yb_q    <= setup_yb;
    acc_q   <= setup_acc;
    round_q <= setup_round;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: partial products
  // ---------------------------------------------------------------------------

  logic [31:0]        x_word;
  logic signed [16:0] mul_xa;
  logic signed [16:0] mul_xb;
  logic signed [16:0] mul_ya;
  logic signed [16:0] mul_yb;

  assign x_word = xb_q ? b_q : a_q;

  // A wide pass splits a 32-bit operand into a signed upper and an unsigned
  // lower half. A dual pass multiplies the low halves of a and b.
  always_comb begin
    if (dual_q) begin
      mul_xa = {a_q[15], a_q[15:0]};
      mul_xb = {b_q[15], b_q[15:0]};
      mul_yb = yb_q;
    end else begin
      mul_xa = {x_word[31], x_word[31:16]};
      mul_xb = {1'b0, x_word[15:0]};
      mul_yb = ya_q;
    end
  end

  assign mul_ya = ya_q;

  always_ff @(posedge gclk_s1) begin
    s1_dual  <= dual_q;
    s1_acc   <= acc_q;
    s1_round <= round_q;
    s1_ah    <= mul_xa * $signed(mul_ya[16:9]);
    s1_al    <= mul_xa * $signed({1'b0, mul_ya[8:0]});
    s1_bh    <= mul_xb * $signed(mul_yb[16:9]);
    s1_bl    <= mul_xb * $signed({1'b0, mul_yb[8:0]});
  end

  // ---------------------------------------------------------------------------
  // Stage 2: sum, accumulate and round
  // ---------------------------------------------------------------------------

  logic signed [49:0] prod_a;
  logic signed [49:0] prod_b;
  logic signed [49:0] carry_in;
  logic signed [49:0] round_in;

  always_comb begin
    prod_a = (50'(s1_ah) <<< 9) + 50'(s1_al);
    prod_b = (50'(s1_bh) <<< 9) + 50'(s1_bl);
    if (!s1_dual) begin
      prod_a = prod_a <<< 16;
    end
    case (s1_acc)
      ACC_SUM:    carry_in = s2;
      ACC_UPDATE: carry_in = (50'($signed(a_q)) <<< 16) - {s2[49:16], 16'd0};
      default:    carry_in = 50'sd0;
    endcase
    case (s1_round)
      2'd1:    round_in = 50'sd16384;
      2'd2:    round_in = 50'sd32768;
      default: round_in = 50'sd0;
    endcase
  end

  always_ff @(posedge gclk_s2) begin
    s2        <= prod_a + prod_b + carry_in + round_in;
    s2_update <= (s1_acc == ACC_UPDATE);
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  // Rotations round at bit 15, the update at bit 16
  logic signed [34:0] shifted;

  assign shifted = s2_update ? 35'($signed(s2[49:16])) : s2[49:15];
  assign raw     = s2[31:0];

  always_comb begin
    if (shifted > 35'sd2147483647) begin
      result32 = 32'h7fff_ffff;
    end else if (shifted < -35'sd2147483648) begin
      result32 = 32'h8000_0000;
    end else begin
      result32 = shifted[31:0];
    end
    if (shifted > 35'sd32767) begin
      result16 = 16'h7fff;
    end else if (shifted < -35'sd32768) begin
      result16 = 16'h8000;
    end else begin
      result16 = shifted[15:0];
    end
  end

endmodule
