// ============================================================================
// prj.sv   projection of one band onto the eigenvectors
// ============================================================================

module prj (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              x_start,
  input  logic              x_valid,
  input  logic [4:0]        x_chan,
  input  logic [15:0]       x_i,
  input  logic [15:0]       x_q,
  output logic              x_loaded,
  input  logic              v_valid,
  input  logic [4:0]        v_col,
  input  logic [3:0]        v_row,
  input  logic [15:0]       v_lo,
  input  logic [15:0]       v_hi,
  output logic              y_ready,
  output logic              y_store,
  output logic [31:0][15:0] yi,
  output logic [31:0][15:0] yq
);

  // Unit clock
  logic unit_en;
  logic gclk_unit;
  logic gclk_held;

  // V stream input registers

  logic        v_valid_in;
  logic        v_first_in;
  logic        v_last_in;
  logic        v_final_in;
  logic [15:0] v_lo_in;
  logic [15:0] v_hi_in;
  logic        v_first_in_next;
  logic        v_last_in_next;
  logic        v_final_in_next;
  logic [15:0] v_lo_in_next;
  logic [15:0] v_hi_in_next;

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      v_valid_in <= 1'b0;
    end else begin
      v_valid_in <= v_valid;
    end
  end

  always_comb begin
    v_first_in_next = v_row == 4'd0;
    v_last_in_next = v_row == 4'd15;
    v_final_in_next = v_col == 5'd31;
    v_lo_in_next = v_lo;
    v_hi_in_next = v_hi;
  end

  always_ff @(posedge gclk_held or negedge rst_n) begin
    if (!rst_n) begin
      v_first_in <= 1'b0;
      v_last_in <= 1'b0;
      v_final_in <= 1'b0;
    end else begin
      v_first_in <= v_first_in_next;
      v_last_in <= v_last_in_next;
      v_final_in <= v_final_in_next;
    end
  end

  always_ff @(posedge gclk_held) begin
    v_lo_in <= v_lo_in_next;
    v_hi_in <= v_hi_in_next;
  end

  // x banks

  // Channels 0 to 15 and 16 to 31 are shifted into two rings of 16 words.
  // Every V word then turns both rings by one place, so the heads always
  // hold x of rows r and r + 16 and no read multiplexer is needed.
  logic        load_low;
  logic        load_high;
  logic        gate_low;
  logic        gate_high;
  logic        clk_low;
  logic        clk_high;
  logic [31:0] ring_low [16];
  logic [31:0] ring_high [16];

  assign load_low = x_valid && !x_chan[4];
  assign load_high = x_valid && x_chan[4];
  assign gate_low = load_low || v_valid_in;
  assign gate_high = load_high || v_valid_in;

  clock_gate u_gate_low (
    .clk     (gclk_unit),
    .en      (gate_low),
    .test_en (scan_en),
    .gclk    (clk_low)
  );

  clock_gate u_gate_high (
    .clk     (gclk_unit),
    .en      (gate_high),
    .test_en (scan_en),
    .gclk    (clk_high)
  );

  always_ff @(posedge clk_low) begin
    for (int i = 0; i < 15; i++) begin
      ring_low[i] <= ring_low[i + 1];
    end
    if (v_valid_in) begin
      ring_low[15] <= ring_low[0];
    end else begin
      ring_low[15] <= {x_i, x_q};
    end
  end

  always_ff @(posedge clk_high) begin
    for (int i = 0; i < 15; i++) begin
      ring_high[i] <= ring_high[i + 1];
    end
    if (v_valid_in) begin
      ring_high[15] <= ring_high[0];
    end else begin
      ring_high[15] <= {x_i, x_q};
    end
  end

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      x_loaded <= 1'b0;
    end else if (x_start) begin
      x_loaded <= 1'b0;
    end else if (x_valid && x_chan == 5'd31) begin
      x_loaded <= 1'b1;
    end
  end

  // First stage: partial sums

  // Each x is split into its low byte (unsigned) and high byte (signed).
  // The stage adds the two products of each byte weight, and the second
  // stage joins the weights and accumulates.
  logic signed [15:0] v_low_row;
  logic signed [15:0] v_high_row;
  logic signed [15:0] xi_low_row;
  logic signed [15:0] xi_high_row;
  logic signed [15:0] xq_low_row;
  logic signed [15:0] xq_high_row;
  logic signed [25:0] yi_byte0;
  logic signed [25:0] yi_byte1;
  logic signed [25:0] yq_byte0;
  logic signed [25:0] yq_byte1;

  assign v_low_row = v_lo_in;
  assign v_high_row = v_hi_in;
  assign xi_low_row = ring_low[0][31:16];
  assign xq_low_row = ring_low[0][15:0];
  assign xi_high_row = ring_high[0][31:16];
  assign xq_high_row = ring_high[0][15:0];

  logic signed [25:0] yi_byte0_next;
  logic signed [25:0] yi_byte1_next;
  logic signed [25:0] yq_byte0_next;
  logic signed [25:0] yq_byte1_next;

  always_comb begin
    yi_byte0_next = v_low_row * $signed({1'b0, xi_low_row[7:0]})
                  + v_high_row * $signed({1'b0, xi_high_row[7:0]});
    yi_byte1_next = v_low_row * $signed(xi_low_row[15:8])
                  + v_high_row * $signed(xi_high_row[15:8]);
    yq_byte0_next = v_low_row * $signed({1'b0, xq_low_row[7:0]})
                  + v_high_row * $signed({1'b0, xq_high_row[7:0]});
    yq_byte1_next = v_low_row * $signed(xq_low_row[15:8])
                  + v_high_row * $signed(xq_high_row[15:8]);
  end

  always_ff @(posedge gclk_held) begin
    yi_byte0 <= yi_byte0_next;
    yi_byte1 <= yi_byte1_next;
    yq_byte0 <= yq_byte0_next;
    yq_byte1 <= yq_byte1_next;
  end

  logic partial_valid;
  logic partial_first;
  logic partial_last;
  logic partial_final;
  logic partial_first_next;

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
      partial_final <= 1'b0;
    end else begin
      partial_valid <= v_valid_in;
      partial_last <= v_valid_in && v_last_in;
      partial_final <= v_valid_in && v_last_in && v_final_in;
    end
  end

  always_comb begin
    partial_first_next = v_first_in;
  end

  always_ff @(posedge gclk_held or negedge rst_n) begin
    if (!rst_n) begin
      partial_first <= 1'b0;
    end else begin
      partial_first <= partial_first_next;
    end
  end

  // Second stage: accumulation

  // The accumulators start each column at 65536, the rounding term of the
  // final shift by 17.
  logic signed [36:0] yi_sum;
  logic signed [36:0] yq_sum;
  logic signed [36:0] yi_base;
  logic signed [36:0] yq_base;

  assign yi_base = partial_first ? 37'sd65536 : yi_sum;
  assign yq_base = partial_first ? 37'sd65536 : yq_sum;

  logic clk_sum;

  clock_gate u_gate_sum (
    .clk     (gclk_unit),
    .en      (partial_valid),
    .test_en (scan_en),
    .gclk    (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    yi_sum <= yi_base + (37'(yi_byte1) <<< 8) + 37'(yi_byte0);
    yq_sum <= yq_base + (37'(yq_byte1) <<< 8) + 37'(yq_byte0);
  end

  // y banks

  logic store;
  logic store_final;
  logic clk_y;

  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      store <= 1'b0;
      store_final <= 1'b0;
      y_ready <= 1'b0;
    end else begin
      store <= partial_last;
      store_final <= partial_final;
      if (x_start) begin
        y_ready <= 1'b0;
      end else if (store_final) begin
        y_ready <= 1'b1;
      end
    end
  end

  function automatic logic [15:0] round_column(input logic signed [36:0] sum);
    logic signed [19:0] scaled;
    scaled = 20'(sum >>> 17);
    if (scaled > 20'sd32767) begin
      round_column = 16'h7fff;
    end else if (scaled < -20'sd32768) begin
      round_column = 16'h8000;
    end else begin
      round_column = 16'(scaled);
    end
  endfunction

  assign y_store = store;

  clock_gate u_gate_y (
    .clk     (gclk_unit),
    .en      (store),
    .test_en (scan_en),
    .gclk    (clk_y)
  );

  // Columns enter at the top and move down, so after column 31 entry j
  // holds column j.
  always_ff @(posedge clk_y) begin
    for (int j = 0; j < 31; j++) begin
      yi[j] <= yi[j + 1];
      yq[j] <= yq[j + 1];
    end
    yi[31] <= round_column(yi_sum);
    yq[31] <= round_column(yq_sum);
  end

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  logic       x_input;
  logic       v_input;
  logic       partial_pending;
  logic       store_pending;
  logic       unit_active;
  logic       unit_settling;
  logic [1:0] settle_count;

  assign x_input = x_valid | x_start;
  assign v_input = v_valid | v_valid_in;
  assign partial_pending = partial_valid | partial_last | partial_final;
  assign store_pending = store | store_final;

  assign unit_active = x_input | v_input | partial_pending | store_pending;

  // Two edges take the input registers and then the partial products to
  // their fixed point after the last x word or V word.
  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd2;
    end else if (unit_active) begin
      settle_count <= 2'd2;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign unit_settling = settle_count != 2'd0;  // proof: 1'b0
  assign unit_en = !rst_n | unit_active | unit_settling;

  clock_gate u_gate_unit (
    .clk     (clk),
    .en      (unit_en),
    .test_en (test_mode),
    .gclk    (gclk_unit)
  );

  assign gclk_held = gclk_unit;  // proof: clk

  // Held groups
  always @(posedge clk) begin
    if (rst_n && !test_mode && !unit_en) begin
      held_v_input: assert ({v_first_in_next, v_last_in_next, v_final_in_next, v_lo_in_next, v_hi_in_next}
                            === {v_first_in, v_last_in, v_final_in, v_lo_in, v_hi_in});
      held_partial: assert ({partial_first_next, yi_byte0_next, yi_byte1_next, yq_byte0_next, yq_byte1_next}
                            === {partial_first, yi_byte0, yi_byte1, yq_byte0, yq_byte1});
    end
  end

endmodule
