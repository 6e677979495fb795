// ============================================================================
// rot_cordic.sv   Jacobi angle from the class matrices
// ============================================================================

module rot_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        abort,
  input  logic [4:0]  p,
  input  logic [4:0]  q,

  // Reads of both class macros of the band
  output logic        rd_valid,
  output logic [8:0]  rd_addr,
  input  logic [63:0] rdata0,
  input  logic [63:0] rdata1,

  output logic        busy,
  output logic        done,
  output logic        skip,
  output logic [15:0] cos_out,
  output logic [15:0] sin_out,

  // Terms of the engine's root gate
  output logic        clock_needed
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    PREPARE,
    VECTOR,
    ROTATE,
    FINISH
  } state_t;

  // A double angle below this skips the step. Smaller rotations move the
  // small entries of a class matrix by less than their rounding.
  localparam logic signed [19:0] ANGLE_MINIMUM = 20'sd512;

  state_t      state;
  logic        zero_pair;
  logic        mode_rotate;
  logic        small_angle;
  logic [3:0]  count;
  logic [4:0]  p_q;
  logic [4:0]  q_q;

  logic        rd_half;
  logic        gclk_sum;
  logic        gclk_prep;
  logic        gclk_iter;

  logic        sum_en;
  logic        prep_en;
  logic        iter_en;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  // Control registers, clocked while a step is in work
  logic control_en;
  logic gclk_control;

  assign control_en = !rst_n || start || abort || busy || done;

  clock_gate u_gate_control (
    .clk     (clk),
    .en      (control_en),
    .test_en (scan_en),
    .gclk    (gclk_control)
  );

  // FETCH issues the reads of entries pp, pq and qq in cycles 0 to 2, and
  // their data sits in the read registers in cycles 3 to 5.
  always_ff @(posedge gclk_control or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 4'd0;
      done  <= 1'b0;
      skip  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        state <= IDLE;
        count <= 4'd0;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= FETCH;
              count <= 4'd0;
            end
          end
          FETCH: begin
            count <= count + 4'd1;
            if (count == 4'd6) begin
              state <= PREPARE;
              count <= 4'd0;
            end
          end
          PREPARE: begin
            count <= count + 4'd1;
            if (count == 4'd1 && zero_pair) begin
              state <= IDLE;
              done  <= 1'b1;
              skip  <= 1'b1;
            end else if (count == 4'd2) begin
              state <= VECTOR;
              count <= 4'd0;
            end
          end
          VECTOR: begin
            count <= count + 4'd1;
            if (count == 4'd15) begin
              state <= FINISH;
            end
          end
          FINISH: begin
            if (mode_rotate) begin
              state <= IDLE;
              done  <= 1'b1;
              skip  <= 1'b0;
            end else if (small_angle) begin
              state <= IDLE;
              done  <= 1'b1;
              skip  <= 1'b1;
            end else begin
              state <= ROTATE;
              count <= 4'd0;
            end
          end
          ROTATE: begin
            count <= count + 4'd1;
            if (count == 4'd15) begin
              state <= FINISH;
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

  assign clock_needed = busy || done;

  always_ff @(posedge gclk_control) begin
    if (start) begin
      p_q <= p;
      q_q <= q;
    end
  end

  assign rd_valid = (state == FETCH) && (count < 4'd3);

  always_comb begin
    case (count)
      4'd0:    rd_addr = {p_q, p_q[4:1]};
      4'd1:    rd_addr = {p_q, q_q[4:1]};
      default: rd_addr = {q_q, q_q[4:1]};
    endcase
    case (count)
      4'd3:    rd_half = p_q[0];
      default: rd_half = q_q[0];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sums of the two classes
  // ---------------------------------------------------------------------------

  logic signed [31:0] entry0;
  logic signed [31:0] entry1;
  logic signed [32:0] sum_pp;
  logic signed [32:0] sum_pq;
  logic signed [32:0] sum_qq;

  assign entry0 = rd_half ? rdata0[63:32] : rdata0[31:0];
  assign entry1 = rd_half ? rdata1[63:32] : rdata1[31:0];

  assign sum_en = (state == FETCH) && (count >= 4'd3) && (count <= 4'd5);

  clock_gate u_gate_sum (
    .clk     (clk),
    .en      (sum_en),
    .test_en (scan_en),
    .gclk    (gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    case (count)
      4'd3:    sum_pp <= 33'(entry0) + 33'(entry1);
      4'd4:    sum_pq <= 33'(entry0) + 33'(entry1);
      default: sum_qq <= 33'(entry0) + 33'(entry1);
    endcase
  end

  // ---------------------------------------------------------------------------
  // Difference, sign fold and normalization
  // ---------------------------------------------------------------------------

  logic signed [35:0] diff_x;
  logic signed [35:0] diff_y;
  logic signed [35:0] fold_x;
  logic signed [35:0] fold_y;
  logic [5:0]         shift;

  assign prep_en = (state == FETCH && count == 4'd6) || (state == PREPARE && count < 4'd2);

  clock_gate u_gate_prep (
    .clk     (clk),
    .en      (prep_en),
    .test_en (scan_en),
    .gclk    (gclk_prep)
  );

  // bitlen(max(X, |Y|)) equals the bit length of (X | |Y|)
  logic [35:0] magnitude;
  logic [5:0]  length;

  assign magnitude = fold_x | (fold_y[35] ? -fold_y : fold_y);

  always_comb begin
    length = 6'd0;
    for (int i = 0; i < 36; i++) begin
      if (magnitude[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  assign zero_pair = (fold_x == 36'sd0) && (fold_y == 36'sd0);

  always_ff @(posedge gclk_prep) begin
    if (state == FETCH) begin
      diff_x <= 36'(sum_qq) - 36'(sum_pp);
      diff_y <= 36'(sum_pq) <<< 1;
    end else if (count == 4'd0) begin
      fold_x <= diff_x[35] ? -diff_x : diff_x;
      fold_y <= diff_x[35] ? -diff_y : diff_y;
    end else begin
      shift <= length;
    end
  end

  // x = X >>> e with e = bitlen - 16, done as (X << 16) >>> bitlen
  logic signed [51:0] scaled_x;
  logic signed [51:0] scaled_y;

  assign scaled_x = (52'(fold_x) <<< 16) >>> shift;
  assign scaled_y = (52'(fold_y) <<< 16) >>> shift;

  // ---------------------------------------------------------------------------
  // Iterations
  // ---------------------------------------------------------------------------

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [19:0] z;
  logic [15:0]        table_t;

  always_comb begin
    case (count)
      4'd0:    table_t = 16'd51472;
      4'd1:    table_t = 16'd30386;
      4'd2:    table_t = 16'd16055;
      4'd3:    table_t = 16'd8150;
      4'd4:    table_t = 16'd4091;
      4'd5:    table_t = 16'd2047;
      4'd6:    table_t = 16'd1024;
      4'd7:    table_t = 16'd512;
      4'd8:    table_t = 16'd256;
      4'd9:    table_t = 16'd128;
      4'd10:   table_t = 16'd64;
      4'd11:   table_t = 16'd32;
      4'd12:   table_t = 16'd16;
      4'd13:   table_t = 16'd8;
      4'd14:   table_t = 16'd4;
      default: table_t = 16'd2;
    endcase
  end

  // One step x - d (y >>> i), y + d (x >>> i), z - d T[i], where d is
  // minus the sign of y when vectoring and the sign of z when rotating.
  logic               toward;
  logic signed [19:0] x_shift;
  logic signed [19:0] y_shift;
  logic signed [19:0] x_next;
  logic signed [19:0] y_next;
  logic signed [19:0] z_next;

  assign toward  = mode_rotate ? !z[19] : y[19];
  assign x_shift = x >>> count;
  assign y_shift = y >>> count;

  always_comb begin
    if (toward) begin
      x_next = x - y_shift;
      y_next = y + x_shift;
      z_next = z - 20'(table_t);
    end else begin
      x_next = x + y_shift;
      y_next = y - x_shift;
      z_next = z + 20'(table_t);
    end
  end

  assign small_angle = (z > -ANGLE_MINIMUM) && (z < ANGLE_MINIMUM);

  assign iter_en = (state == PREPARE && count == 4'd2) || (state == VECTOR) || (state == ROTATE)
                 || (state == FINISH && !mode_rotate && !small_angle);

  clock_gate u_gate_iter (
    .clk     (clk),
    .en      (iter_en),
    .test_en (scan_en),
    .gclk    (gclk_iter)
  );

  always_ff @(posedge gclk_iter) begin
    if (state == PREPARE) begin
      x           <= scaled_x[19:0];
      y           <= scaled_y[19:0];
      z           <= 20'sd0;
      mode_rotate <= 1'b0;
    end else if (state == FINISH) begin
      x           <= 20'sd19898;
      y           <= 20'sd0;
      z           <= z >>> 1;
      mode_rotate <= 1'b1;
    end else begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  always_comb begin
    if (x > 20'sd32767) begin
      cos_out = 16'h7fff;
    end else if (x < -20'sd32768) begin
      cos_out = 16'h8000;
    end else begin
      cos_out = x[15:0];
    end
    if (y > 20'sd32767) begin
      sin_out = 16'h7fff;
    end else if (y < -20'sd32768) begin
      sin_out = 16'h8000;
    end else begin
      sin_out = y[15:0];
    end
  end

endmodule
