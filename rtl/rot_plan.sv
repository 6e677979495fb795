// ============================================================================
// rot_plan.sv   slot plan of one band-pair rotation
// ============================================================================

module rot_plan #(
  parameter int LANES = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Launch
  input  logic                      start,
  input  logic                      start_half,
  input  logic [4:0]                start_p,
  input  logic [4:0]                start_q,
  input  logic [1:0]                start_act,

  output logic                      busy,
  output logic                      done,
  output logic                      half,
  output logic [1:0]                act,

  // Lane operand loads: sources 0 to 7 are group g column c (2 g + c),
  // sources 8 to 11 are eigenvector macro m field of pair band b (8 + 2 m + b)
  output logic [LANES-1:0]          load_a,
  output logic [LANES-1:0]          load_b,
  output logic [LANES-1:0]          field_a,
  output logic [LANES-1:0]          field_b,
  output logic [LANES-1:0][11:0]    load_sel,

  // Lane pass set-up
  output logic [LANES-1:0]          setup,
  output logic [LANES-1:0]          setup_dual,
  output logic [LANES-1:0]          setup_xb,
  output logic [LANES-1:0]          setup_acc,
  output logic [LANES-1:0]          setup_beta,
  output logic [LANES-1:0][1:0]     setup_ya,
  output logic [LANES-1:0][1:0]     setup_yb,

  // Column select of each group's read data
  output logic [3:0]                column_fixed,
  output logic [3:0]                column_half,

  // Result holds, four entries a group
  output logic [3:0][3:0]           hold_load,

  // Class macro requests of each group
  output logic [3:0]                group_read,
  output logic [3:0]                group_write,
  output logic [3:0][8:0]           group_addr,
  output logic [3:0][1:0]           group_mask,
  output logic [3:0][1:0]           group_back,
  output logic [3:0][2:0]           group_data,
  output logic [3:0][1:0]           group_hold,

  // Eigenvector macro requests
  output logic [1:0]                vec_read,
  output logic [1:0]                vec_write,
  output logic [1:0][8:0]           vec_addr,
  output logic [1:0][3:0]           vec_mask,

  // Lane of each group role and of each eigenvector item (constants)
  output logic [3:0][3:0][2:0]      role_lanes,
  output logic [3:0][2:0]           vec_lanes
);

  // ---------------------------------------------------------------------------
  // Plan tables
  // ---------------------------------------------------------------------------

  // The two bands of a pair rotate in lockstep over sixteen word periods of
  // G cycles (word w of rows p and q, rows w and w + 16 of V) and one block
  // period. Group g (pair band g / 2, class g % 2) reads rows p and q at
  // cycle r of each period and writes them back 7 and 8 cycles later. The
  // tables give every lane, operand register and macro port at most one use
  // a cycle for each legal lane count. The macro ports alone need G >= 9.

  // Y operand codes (coefficients of M) and write data sources
  localparam logic [1:0] Y_MPP    = 2'd0;
  localparam logic [1:0] Y_MQP    = 2'd1;
  localparam logic [1:0] Y_MPQ    = 2'd2;
  localparam logic [1:0] Y_MQQ    = 2'd3;

  localparam logic [2:0] D_LANES  = 3'd0;
  localparam logic [2:0] D_HOLD23 = 3'd2;
  localparam logic [2:0] D_HOLD   = 3'd3;
  localparam logic [2:0] D_LANE2  = 3'd4;

  function automatic int period_length();
    if (LANES == 3) begin
      return 16;
    end else if (LANES == 4) begin
      return 10;
    end
    return 9;
  endfunction

  function automatic int read_cycle(input int g);
    return (LANES == 3) ? 4 * g : 2 * g;
  endfunction

  // Lane of role 0 to 3 (row p column 0 and 1, row q column 0 and 1)
  function automatic int role_lane(input int g, input int role);
    if (LANES == 3) begin
      return role % 2;
    end else if (LANES == 5 && g >= 2 && role == 3) begin
      return 4;
    end
    return role;
  endfunction

  function automatic int sym_cycle(input int n);
    if (LANES == 3) begin
      return 10 + n;
    end else if (LANES == 4) begin
      return (n == 0) ? 9 : 11 + n;
    end
    return 11 + n;
  endfunction

  // Eigenvector items i = 2 m + b
  function automatic int vec_lane(input int i);
    if (LANES == 3) begin
      return 2;
    end else if (LANES == 4) begin
      return i;
    end else if (LANES == 5) begin
      return 3 + (i % 2);
    end
    return 4 + (i % 2);
  endfunction

  function automatic int vec_cycle(input int i);
    if (LANES == 3) begin
      return 3 * i;
    end else if (LANES == 4) begin
      return 7;
    end else if (LANES == 5) begin
      case (i)
        0:       return 3;
        1:       return 7;
        2:       return 6;
        default: return 1;
      endcase
    end
    return (i >= 2) ? 3 : 0;
  endfunction

  // With four and six lanes both bands share one read of each word
  function automatic bit vec_own_read(input int i);
    return !((LANES == 4 || LANES == 6) && (i % 2 == 1));
  endfunction

  localparam int  G         = period_length();
  localparam bit  WIDE      = (LANES >= 4);
  localparam int  LAST      = 16 * G + read_cycle(3) + 15;
  localparam int  LAST_P    = LAST / G;
  localparam int  LAST_S    = LAST % G;
  localparam int  BOUND     = 1024 / LANES;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int role = 0; role < 4; role++) begin
        role_lanes[g][role] = 3'(role_lane(g, role));
      end
      vec_lanes[g] = 3'(vec_lane(g));
    end
  end

  // ---------------------------------------------------------------------------
  // Period and slot counters
  // ---------------------------------------------------------------------------

  logic [4:0] period;
  logic [3:0] slot;
  logic [4:0] p;
  logic [4:0] q;
  logic       gclk_count;

  clock_gate u_gate_count (
    .clk     (clk),
    .en      (!rst_n || start || busy),
    .test_en (scan_en),
    .gclk    (gclk_count)
  );

  always_ff @(posedge gclk_count or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      period <= 5'd0;
      slot   <= 4'd0;
      half   <= 1'b0;
      act    <= 2'b00;
    end else if (start) begin
      busy   <= 1'b1;
      period <= 5'd0;
      slot   <= 4'd0;
      half   <= start_half;
      act    <= start_act;
    end else if (busy) begin
      if (done) begin
        busy <= 1'b0;
      end
      if (slot == 4'(G - 1)) begin
        slot   <= 4'd0;
        period <= period + 5'd1;
      end else begin
        slot <= slot + 4'd1;
      end
    end
  end

  always_ff @(posedge gclk_count) begin
    if (start) begin
      p <= start_p;
      q <= start_q;
    end
  end

  assign done = busy && (period == 5'(LAST_P)) && (slot == 4'(LAST_S));

  // An event at cycle offset o of a word period fires in every period w
  // from 0 to 15, o cycles after that period starts.
  function automatic logic word_hit(input int o);
    return busy && (slot == 4'(o % G)) && (period >= 5'(o / G)) && (period <= 5'(15 + o / G));
  endfunction

  function automatic logic [3:0] word_of(input int o);
    return 4'(period - 5'(o / G));
  endfunction

  function automatic logic block_hit(input int o);
    return busy && (slot == 4'(o % G)) && (period == 5'(16 + o / G));
  endfunction

  function automatic logic [1:0] half_mask(input logic bit0);
    return bit0 ? 2'b10 : 2'b01;
  endfunction

  // Field of pair band b in an eigenvector word: band 2 half + b
  function automatic logic [3:0] field_bit(input logic pair_half, input logic b);
    return 4'b0001 << {pair_half, b};
  endfunction

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  always_comb begin
    load_a       = '0;
    load_b       = '0;
    field_a      = '0;
    field_b      = '0;
    load_sel     = '0;
    setup        = '0;
    setup_dual   = '0;
    setup_xb     = '0;
    setup_acc    = '0;
    setup_beta   = '0;
    setup_ya     = '0;
    setup_yb     = '0;
    column_fixed = '1;
    column_half  = '0;
    hold_load    = '0;
    group_read   = '0;
    group_write  = '0;
    group_addr   = '0;
    group_mask   = '0;
    group_back   = '0;
    group_data   = '0;
    group_hold   = '0;
    vec_read     = '0;
    vec_write    = '0;
    vec_addr     = '0;
    vec_mask     = '0;

    for (int g = 0; g < 4; g++) begin
      int r;
      logic on;
      r  = read_cycle(g);
      on = act[g / 2];

      // Word periods: rows p and q
      if (on && word_hit(r)) begin
        group_read[g] = 1'b1;
        group_addr[g] = {p, word_of(r)};
        group_mask[g] = 2'b11;
        group_back[g] = 2'b11;
      end
      if (on && word_hit(r + 1)) begin
        group_read[g] = 1'b1;
        group_addr[g] = {q, word_of(r + 1)};
        group_mask[g] = 2'b11;
        group_back[g] = 2'b11;
      end
      if (on && word_hit(r + 7)) begin
        group_write[g] = 1'b1;
        group_addr[g]  = {p, word_of(r + 7)};
        group_mask[g]  = 2'b11;
        group_data[g]  = D_LANES;
      end
      if (on && WIDE && word_hit(r + 8)) begin
        group_write[g] = 1'b1;
        group_addr[g]  = {q, word_of(r + 8)};
        group_mask[g]  = 2'b11;
        group_data[g]  = D_HOLD23;
      end
      if (on && !WIDE && word_hit(r + 9)) begin
        group_write[g] = 1'b1;
        group_addr[g]  = {q, word_of(r + 9)};
        group_mask[g]  = 2'b11;
        group_data[g]  = D_LANES;
      end

      // Mirror writes of column p and q into rows 2w and 2w + 1
      for (int n = 0; n < 4; n++) begin
        logic [3:0] w;
        logic [4:0] row;
        logic [4:0] col;
        w   = word_of(r + sym_cycle(n));
        row = {w, n[0]};
        col = (n < 2) ? p : q;
        if (on && word_hit(r + sym_cycle(n)) && row != p && row != q) begin
          group_write[g] = 1'b1;
          group_addr[g]  = {row, col[4:1]};
          group_mask[g]  = half_mask(col[0]);
          group_data[g]  = D_HOLD;
          group_hold[g]  = 2'(n);
        end
      end

      // Word periods: lanes
      for (int role = 0; role < 4; role++) begin
        int ln;
        int first;
        ln    = role_lane(g, role);
        first = (WIDE || role < 2) ? r + 3 : r + 5;
        if (WIDE || role < 2) begin
          if (word_hit(r + 3)) begin
            load_a[ln]                       = 1'b1;
            load_sel[ln][2 * g + (role % 2)] = 1'b1;
          end
          if (word_hit(r + 4)) begin
            load_b[ln]                       = 1'b1;
            load_sel[ln][2 * g + (role % 2)] = 1'b1;
          end
        end
        if (word_hit(first)) begin
          setup[ln]      = 1'b1;
          setup_beta[ln] = 1'(g / 2);
          setup_ya[ln]   = (role < 2) ? Y_MPP : Y_MPQ;
        end
        if (word_hit(first + 1)) begin
          setup[ln]      = 1'b1;
          setup_beta[ln] = 1'(g / 2);
          setup_xb[ln]   = 1'b1;
          setup_acc[ln]  = 1'b1;
          setup_ya[ln]   = (role < 2) ? Y_MQP : Y_MQQ;
        end
      end

      if (WIDE && word_hit(r + 7)) begin
        hold_load[g] = 4'b1111;
      end
      if (!WIDE && word_hit(r + 7)) begin
        hold_load[g] = 4'b0011;
      end
      if (!WIDE && word_hit(r + 9)) begin
        hold_load[g] = 4'b1100;
      end

      // Block period: the 2 x 2 block of rows and columns p and q, read
      // back after its first round was written with the word periods
      if (on && block_hit(r)) begin
        group_read[g] = 1'b1;
        group_addr[g] = {p, p[4:1]};
        group_mask[g] = half_mask(p[0]);
        group_back[g] = half_mask(p[0]);
      end
      if (on && block_hit(r + 1)) begin
        group_read[g] = 1'b1;
        group_addr[g] = {p, q[4:1]};
        group_mask[g] = half_mask(q[0]);
        group_back[g] = half_mask(q[0]);
      end
      if (on && block_hit(r + 6)) begin
        group_read[g] = 1'b1;
        group_addr[g] = {q, p[4:1]};
        group_mask[g] = half_mask(p[0]);
        group_back[g] = half_mask(p[0]);
      end
      if (on && block_hit(r + 7)) begin
        group_read[g] = 1'b1;
        group_addr[g] = {q, q[4:1]};
        group_mask[g] = half_mask(q[0]);
        group_back[g] = half_mask(q[0]);
      end
      if (on && block_hit(r + 8)) begin
        group_write[g] = 1'b1;
        group_addr[g]  = {p, p[4:1]};
        group_mask[g]  = half_mask(p[0]);
        group_data[g]  = D_HOLD;
        group_hold[g]  = 2'd0;
      end
      if (on && block_hit(r + 9)) begin
        group_write[g] = 1'b1;
        group_addr[g]  = {p, q[4:1]};
        group_mask[g]  = half_mask(q[0]);
        group_data[g]  = D_HOLD;
        group_hold[g]  = 2'd1;
      end
      if (on && block_hit(r + 13)) begin
        group_write[g] = 1'b1;
        group_addr[g]  = {q, q[4:1]};
        group_mask[g]  = half_mask(q[0]);
        group_data[g]  = D_LANE2;
      end
      if (on && block_hit(r + 14)) begin
        group_write[g] = 1'b1;
        group_addr[g]  = {q, p[4:1]};
        group_mask[g]  = half_mask(p[0]);
        group_data[g]  = D_HOLD;
        group_hold[g]  = 2'd1;
      end

      // Block lanes 0, 1 and 2 form (p,p), (p,q) and (q,q)
      if (block_hit(r + 3) || block_hit(r + 9)) begin
        column_fixed[g] = 1'b0;
        column_half[g]  = p[0];
      end
      if (block_hit(r + 4) || block_hit(r + 10)) begin
        column_fixed[g] = 1'b0;
        column_half[g]  = q[0];
      end
      for (int ln = 0; ln < 3; ln++) begin
        int first;
        first = (ln == 2) ? r + 9 : r + 3;
        if (block_hit(first)) begin
          load_a[ln]                     = 1'b1;
          load_sel[ln][2 * g + (ln % 2)] = 1'b1;
          setup[ln]           = 1'b1;
          setup_beta[ln]      = 1'(g / 2);
          setup_ya[ln]        = (ln == 0) ? Y_MPP : Y_MPQ;
        end
        if (block_hit(first + 1)) begin
          load_b[ln]                     = 1'b1;
          load_sel[ln][2 * g + (ln % 2)] = 1'b1;
          setup[ln]           = 1'b1;
          setup_beta[ln]      = 1'(g / 2);
          setup_xb[ln]        = 1'b1;
          setup_acc[ln]       = 1'b1;
          setup_ya[ln]        = (ln == 0) ? Y_MQP : Y_MQQ;
        end
      end
      if (block_hit(r + 7)) begin
        hold_load[g] = 4'b0011;
      end
    end

    // Eigenvector rows w and w + 16
    for (int i = 0; i < 4; i++) begin
      int m;
      int b;
      int v;
      int ln;
      logic [3:0] own;
      logic [3:0] fields;
      m      = i / 2;
      b      = i % 2;
      v      = vec_cycle(i);
      ln     = vec_lane(i);
      own    = field_bit(half, 1'(b)) & {4{act[b]}};
      fields = own;
      if (b == 0 && !vec_own_read(i + 1)) begin
        fields = own | (field_bit(half, 1'b1) & {4{act[1]}});
      end
      if (vec_own_read(i) && fields != 4'b0000) begin
        if (word_hit(v)) begin
          vec_read[m] = 1'b1;
          vec_addr[m] = {word_of(v), p};
          vec_mask[m] = fields;
        end
        if (word_hit(v + 1)) begin
          vec_read[m] = 1'b1;
          vec_addr[m] = {word_of(v + 1), q};
          vec_mask[m] = fields;
        end
      end
      if (word_hit(v + 3)) begin
        field_a[ln]         = 1'b1;
        load_sel[ln][8 + i] = 1'b1;
      end
      if (word_hit(v + 4)) begin
        field_b[ln]         = 1'b1;
        load_sel[ln][8 + i] = 1'b1;
        setup[ln]           = 1'b1;
        setup_dual[ln]      = 1'b1;
        setup_beta[ln]      = 1'(b);
        setup_ya[ln]        = Y_MPP;
        setup_yb[ln]        = Y_MQP;
      end
      if (word_hit(v + 5)) begin
        setup[ln]           = 1'b1;
        setup_dual[ln]      = 1'b1;
        setup_beta[ln]      = 1'(b);
        setup_ya[ln]        = Y_MPQ;
        setup_yb[ln]        = Y_MQQ;
      end
      if (own != 4'b0000 && word_hit(v + 7)) begin
        vec_write[m] = 1'b1;
        vec_addr[m]  = {word_of(v + 7), p};
        vec_mask[m]  = vec_mask[m] | own;
      end
      if (own != 4'b0000 && word_hit(v + 8)) begin
        vec_write[m] = 1'b1;
        vec_addr[m]  = {word_of(v + 8), q};
        vec_mask[m]  = vec_mask[m] | own;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Every writing step ends within 1024 / LANES cycles of its first class
  // matrix read. No band is read before its first planned read, and every
  // write of the band lands inside the bound counted from there.
  for (genvar b = 0; b < 2; b++) begin : g_bound
    assert property (@(posedge clk)
      (busy && (group_read[2 * b] || group_read[2 * b + 1]))
      |-> (int'(period) * G + int'(slot) >= read_cycle(2 * b)))
      else $error("%m: band %0d read before its step started", b);

    assert property (@(posedge clk)
      (busy && (group_write[2 * b] || group_write[2 * b + 1]))
      |-> (int'(period) * G + int'(slot) - read_cycle(2 * b) <= BOUND - 1))
      else $error("%m: band %0d step longer than %0d cycles", b, BOUND);
  end

endmodule
