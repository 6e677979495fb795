// ============================================================================
// rot_gram.sv   Gram block of V and coefficients of M
// ============================================================================

module rot_gram (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic              abort,
  input  logic [1:0]        band,
  input  logic [4:0]        p,
  input  logic [4:0]        q,

  // Eigenvector reads, macro m holds rows 16m to 16m + 15
  output logic [1:0]        rd_valid,
  output logic [1:0][8:0]   rd_addr,
  output logic [3:0]        rd_field,
  input  logic [1:0]        rd_free,
  input  logic [1:0][63:0]  rdata,

  // Angle of the same step
  input  logic              angle_done,
  input  logic              angle_skip,
  input  logic [15:0]       angle_cos,
  input  logic [15:0]       angle_sin,

  // Step result: coefficients mpp, mqp, mpq and mqq
  output logic              busy,
  output logic              done,
  output logic              write,
  output logic [3:0][16:0]  coef,

  // Band of the step in work
  output logic [1:0]        at_band,

  // Terms of the engine's root gate
  output logic              clock_needed
);

  typedef enum logic [1:0] {
    IDLE,
    SUM,
    COEF
  } state_t;

  localparam logic [1:0] KIND_PP = 2'd0;
  localparam logic [1:0] KIND_QQ = 2'd1;
  localparam logic [1:0] KIND_PQ = 2'd2;

  // Deviation threshold of a correction alone
  localparam int DEVIATION_MIN = 8;

  state_t      state;
  logic [3:0]  count;
  logic        angle_known;
  logic        rotate;
  logic        sums_done;
  logic [4:0]  at_p;
  logic [4:0]  at_q;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  // The control, read and valid registers below take this clock. It runs
  // while a step is in work and until the read pipeline has drained, which
  // includes the q flags catching up with the last read.
  logic control_en;
  logic gclk_control;

  clock_gate u_gate_control (
    .clk     (clk),
    .en      (control_en),
    .test_en (scan_en),
    .gclk    (gclk_control)
  );

  // COEF loads the multiplier with e c and e s of each coefficient in
  // counts 0 to 7 and forms the last coefficient in count 9.
  always_ff @(posedge gclk_control or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      count       <= 4'd0;
      done        <= 1'b0;
      angle_known <= 1'b0;
      rotate      <= 1'b0;
    end else begin
      done <= 1'b0;
      if (angle_done) begin
        angle_known <= 1'b1;
        rotate      <= !angle_skip;
      end
      if (abort) begin
        state       <= IDLE;
        count       <= 4'd0;
        angle_known <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state       <= SUM;
              count       <= 4'd0;
              angle_known <= 1'b0;
            end
          end
          SUM: begin
            if (sums_done && angle_known) begin
              state <= COEF;
              count <= 4'd0;
            end
          end
          COEF: begin
            count <= count + 4'd1;
            if (count == 4'd9) begin
              state <= IDLE;
              done  <= 1'b1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign busy = (state != IDLE);

  always_ff @(posedge gclk_control) begin
    if (start) begin
      at_band <= band;
      at_p    <= p;
      at_q    <= q;
    end
  end

  assign rd_field = 4'b0001 << at_band;

  // ---------------------------------------------------------------------------
  // Reads of V(i,p) and V(i,q)
  // ---------------------------------------------------------------------------

  // Both macros share one multiplier. A read issued in cycle t has its word
  // in the read register in cycle t + 3 and takes the multiplier then, and
  // a q word takes it again in t + 4 for v u. So at most one read issues a
  // cycle, and none in the cycle after a q read.
  logic [1:0]        reads_left;
  logic [1:0][3:0]   row;
  logic [1:0]        on_q;
  logic [1:0][2:0]   flight;
  logic [1:0][2:0]   flight_q;
  logic [1:0]        want;
  logic              turn;
  logic              gap;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      want[m]    = (state == SUM) && reads_left[m] && !gap && rd_free[m];
      rd_addr[m] = {row[m], on_q[m] ? at_q : at_p};
    end
    rd_valid = 2'b00;
    if (want[turn]) begin
      rd_valid[turn] = 1'b1;
    end else if (want[!turn]) begin
      rd_valid[!turn] = 1'b1;
    end
  end

  always_ff @(posedge gclk_control or negedge rst_n) begin
    if (!rst_n) begin
      gap  <= 1'b0;
      turn <= 1'b0;
    end else if (abort) begin
      gap  <= 1'b0;
    end else begin
      gap <= |(rd_valid & on_q);
      if (rd_valid[0] && on_q[0]) begin
        turn <= 1'b1;
      end
      if (rd_valid[1] && on_q[1]) begin
        turn <= 1'b0;
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_read
    always_ff @(posedge gclk_control or negedge rst_n) begin
      if (!rst_n) begin
        reads_left[m] <= 1'b0;
        row[m]        <= 4'd0;
        on_q[m]       <= 1'b0;
        flight[m]     <= 3'b000;
      end else if (abort) begin
        reads_left[m] <= 1'b0;
        flight[m]     <= 3'b000;
      end else begin
        flight[m] <= {flight[m][1:0], rd_valid[m]};
        if (start && state == IDLE) begin
          reads_left[m] <= 1'b1;
          row[m]        <= 4'd0;
          on_q[m]       <= 1'b0;
        end else if (rd_valid[m]) begin
          on_q[m] <= !on_q[m];
          if (on_q[m]) begin
            row[m] <= row[m] + 4'd1;
            if (row[m] == 4'd15) begin
              reads_left[m] <= 1'b0;
            end
          end
        end
      end
    end

    always_ff @(posedge gclk_control) begin
      flight_q[m] <= {flight_q[m][1:0], on_q[m]};
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier
  // ---------------------------------------------------------------------------

  // Operands are registered and so is the product, because a 16 x 16
  // product takes most of the cycle at the slow corner.
  logic [1:0][15:0]   field;
  logic [1:0][15:0]   v_hold;
  logic [1:0]         pending_pq;
  logic               load;
  logic [15:0]        next_a;
  logic [15:0]        next_b;
  logic [1:0]         next_kind;
  logic               mul_valid;
  logic               prod_valid;
  logic signed [15:0] mul_a;
  logic signed [15:0] mul_b;
  logic [1:0]         mul_kind;
  logic [1:0]         prod_kind;
  logic signed [31:0] product;
  logic               coef_load;
  logic               coef_mul;
  logic               coef_prod;
  logic [2:0]         mul_step;
  logic [2:0]         prod_step;
  logic signed [11:0] e_pp;
  logic signed [11:0] e_qq;
  logic signed [11:0] e_pq;
  logic signed [11:0] e_load;
  logic               gclk_mul;
  logic               gclk_prod;

  for (genvar m = 0; m < 2; m++) begin : g_field
    logic        gclk_hold;
    logic [15:0] v_word;

    assign field[m]  = rdata[m][16 * at_band +: 16];
    assign v_hold[m] = v_word;

    clock_gate u_gate_hold (
      .clk     (clk),
      .en      (flight[m][2] && !flight_q[m][2]),
      .test_en (scan_en),
      .gclk    (gclk_hold)
    );

    always_ff @(posedge gclk_hold) begin
      v_word <= field[m];
    end
  end

  // Coefficient step k = 2 n + h: h = 0 forms e c, h = 1 forms e s, with
  // e of coefficient n taken from (epp, epq), (epq, eqq), (epq, epp) and
  // (eqq, epq).
  function automatic logic signed [11:0] e_of(input logic [2:0] step);
    case (step)
      3'd0:    return e_pp;
      3'd1:    return e_pq;
      3'd2:    return e_pq;
      3'd3:    return e_qq;
      3'd4:    return e_pq;
      3'd5:    return e_pp;
      3'd6:    return e_qq;
      default: return e_pq;
    endcase
  endfunction

  assign coef_load = (state == COEF) && (count <= 4'd7);
  assign e_load    = e_of(count[2:0]);

  always_comb begin
    load      = 1'b0;
    next_a    = field[0];
    next_b    = field[0];
    next_kind = KIND_PP;
    for (int m = 0; m < 2; m++) begin
      if (flight[m][2]) begin
        load      = 1'b1;
        next_a    = field[m];
        next_b    = field[m];
        next_kind = flight_q[m][2] ? KIND_QQ : KIND_PP;
      end
      if (pending_pq[m]) begin
        load      = 1'b1;
        next_a    = v_hold[m];
        next_b    = mul_b;
        next_kind = KIND_PQ;
      end
    end
    if (coef_load) begin
      load   = 1'b1;
      next_a = 16'($signed(e_load));
      next_b = count[0] ? angle_sin : angle_cos;
    end
  end

  clock_gate u_gate_mul (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (gclk_mul)
  );

  clock_gate u_gate_prod (
    .clk     (clk),
    .en      (mul_valid),
    .test_en (scan_en),
    .gclk    (gclk_prod)
  );

  always_ff @(posedge gclk_control or negedge rst_n) begin
    if (!rst_n) begin
      pending_pq <= 2'b00;
      mul_valid  <= 1'b0;
      prod_valid <= 1'b0;
      coef_mul   <= 1'b0;
      coef_prod  <= 1'b0;
    end else if (abort) begin
      pending_pq <= 2'b00;
      mul_valid  <= 1'b0;
      prod_valid <= 1'b0;
      coef_mul   <= 1'b0;
      coef_prod  <= 1'b0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        pending_pq[m] <= flight[m][2] && flight_q[m][2];
      end
      mul_valid  <= load;
      prod_valid <= mul_valid;
      coef_mul   <= coef_load;
      coef_prod  <= coef_mul;
    end
  end

  always_ff @(posedge gclk_mul) begin
    mul_a    <= next_a;
    mul_b    <= next_b;
    mul_kind <= next_kind;
    mul_step <= count[2:0];
  end

  always_ff @(posedge gclk_prod) begin
    product   <= mul_a * mul_b;
    prod_kind <= mul_kind;
    prod_step <= mul_step;
  end

  // ---------------------------------------------------------------------------
  // Sums and e values
  // ---------------------------------------------------------------------------

  // The sums start from the rounding constants and take the products off,
  // so that they hold 2^30 - Spp + 2^15, 2^30 - Sqq + 2^15 and 2^15 - Spq.
  logic signed [36:0] rest_pp;
  logic signed [36:0] rest_qq;
  logic signed [36:0] rest_pq;
  logic signed [36:0] rest_in;
  logic signed [36:0] rest_out;
  logic               gclk_sum;
  logic               sum_en;
  logic               first;

  assign first  = start && (state == IDLE);
  assign sum_en = first || (prod_valid && !coef_prod);

  always_comb begin
    case (prod_kind)
      KIND_PP: rest_in = rest_pp;
      KIND_QQ: rest_in = rest_qq;
      default: rest_in = rest_pq;
    endcase
    rest_out = rest_in - 37'(product);
  end

  clock_gate u_gate_sum (
    .clk     (clk),
    .en      (sum_en),
    .test_en (scan_en),
    .gclk    (gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    if (first) begin
      rest_pp <= 37'sd1073774592;
      rest_qq <= 37'sd1073774592;
      rest_pq <= 37'sd32768;
    end else begin
      case (prod_kind)
        KIND_PP: rest_pp <= rest_out;
        KIND_QQ: rest_qq <= rest_out;
        default: rest_pq <= rest_out;
      endcase
    end
  end

  assign sums_done = (reads_left == 2'b00) && (flight == '0) && (pending_pq == 2'b00)
                  && !mul_valid && !prod_valid;

  logic [1:0] q_settling;

  for (genvar m = 0; m < 2; m++) begin : g_settle
    assign q_settling[m] = (flight_q[m] != {3{on_q[m]}});
  end

  assign clock_needed = busy || done || gap || (flight != '0) || (q_settling != 2'b00)
                     || (pending_pq != 2'b00) || mul_valid || prod_valid || coef_mul || coef_prod;

  assign control_en = !rst_n || start || abort || angle_done || clock_needed;

  function automatic logic signed [11:0] sat12(input logic signed [36:0] rest);
    logic signed [20:0] shifted;
    shifted = 21'(rest >>> 16);
    if (shifted > 21'sd2047) begin
      return 12'sd2047;
    end else if (shifted < -21'sd2048) begin
      return -12'sd2048;
    end
    return shifted[11:0];
  endfunction

  assign e_pp = sat12(rest_pp);
  assign e_qq = sat12(rest_qq);
  assign e_pq = sat12(rest_pq);

  function automatic logic above(input logic signed [11:0] e);
    return (e >= 12'(DEVIATION_MIN)) || (e <= -12'(DEVIATION_MIN));
  endfunction

  logic deviation_high;

  assign deviation_high = above(e_pp) || above(e_qq) || above(e_pq);

  // ---------------------------------------------------------------------------
  // Coefficients of M = N R
  // ---------------------------------------------------------------------------

  // Without a rotation c = 32768 and s = 0, which is outside the multiplier
  // operand range, so e c is formed as e shifted by 15 instead.
  logic signed [16:0] cosine;
  logic signed [16:0] sine;
  logic signed [27:0] term;
  logic signed [27:0] term_cos;
  logic signed [29:0] inner;
  logic signed [16:0] base;
  logic               gclk_term;
  logic               gclk_coef;

  assign cosine = rotate ? 17'($signed(angle_cos)) : 17'sd32768;
  assign sine   = rotate ? 17'($signed(angle_sin)) : 17'sd0;

  always_comb begin
    if (!prod_step[0]) begin
      term = rotate ? product[27:0] : (28'(e_of(prod_step)) <<< 15);
    end else begin
      term = rotate ? product[27:0] : 28'sd0;
    end
    inner = prod_step[2] ? (30'(term_cos) + 30'(term)) : (30'(term_cos) - 30'(term));
    case (prod_step[2:1])
      2'd0:    base = cosine;
      2'd1:    base = -sine;
      2'd2:    base = sine;
      default: base = cosine;
    endcase
  end

  clock_gate u_gate_term (
    .clk     (clk),
    .en      (coef_prod && !prod_step[0]),
    .test_en (scan_en),
    .gclk    (gclk_term)
  );

  clock_gate u_gate_coef (
    .clk     (clk),
    .en      (coef_prod && prod_step[0]),
    .test_en (scan_en),
    .gclk    (gclk_coef)
  );

  always_ff @(posedge gclk_term) begin
    term_cos <= term;
  end

  always_ff @(posedge gclk_coef) begin
    coef[prod_step[2:1]] <= 17'(base + 17'((inner + 30'sd16384) >>> 15));
    write                <= rotate || deviation_high;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  function automatic logic in_range(input logic [16:0] value);
    return ($signed(value) >= -17'sd36864) && ($signed(value) <= 17'sd36864);
  endfunction

  assert property (@(posedge clk)
    (done && write) |-> (in_range(coef[0]) && in_range(coef[1]) && in_range(coef[2]) && in_range(coef[3])))
    else $error("%m: coefficient of M outside -36864 to 36864");

  assert property (@(posedge clk)
    busy |-> !start)
    else $error("%m: step started while the Gram block was busy");

  assert property (@(posedge clk)
    $onehot0({flight[0][2], flight[1][2], pending_pq, coef_load}))
    else $error("%m: two loads of the multiplier in one cycle");

  cover property (@(posedge clk)
    done && write && !rotate);

endmodule
