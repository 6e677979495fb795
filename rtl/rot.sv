// ============================================================================
// rot.sv   rotation engine
// ============================================================================

module rot #(
  parameter int LANES = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,

  // Job control from cov
  input  logic              pause_req,
  output logic              paused,
  input  logic              cmd_valid,
  input  logic [1:0]        cmd_kind,
  input  logic [1:0]        cmd_band,
  output logic              cmd_done,
  input  logic [1:0]        job_label,
  input  logic [15:0]       job_forget,

  // Step budget
  input  logic [7:0]        cfg_budget,
  input  logic [7:0]        job_budget,

  // V stream to prj
  output logic              v_valid,
  output logic [4:0]        v_col,
  output logic [3:0]        v_row,
  output logic [15:0]       v_lo,
  output logic [15:0]       v_hi,
  input  logic [31:0][15:0] yi,

  // Diagonal stream to cls
  output logic              d_valid,
  output logic [4:0]        d_index,
  output logic [31:0]       d_a0,
  output logic [31:0]       d_a1,

  // Stress mode
  input  logic              stress_req,
  output logic              stress,

  // Status
  output logic              init_busy,
  output logic              rest,
  output logic [31:0]       rotations,
  output logic [31:0]       steps
);

  // ---------------------------------------------------------------------------
  // Sequencer, angle unit, plan and job operations
  // ---------------------------------------------------------------------------

  // Root gate clock and its terms
  logic              gclk_unit;
  logic              seq_clock_needed;
  logic              cordic_clock_needed;
  logic              gram_clock_needed;
  logic              job_clock_needed;
  logic [LANES-1:0]  lane_clock_needed;

  logic              stress_phase;
  logic [8:0]        init_addr;

  logic              angle_start;
  logic              angle_abort;
  logic [1:0]        angle_band;
  logic [4:0]        angle_p;
  logic [4:0]        angle_q;
  logic              angle_busy;
  logic              angle_done;
  logic              angle_skip;
  logic [3:0][16:0]  angle_coef;
  logic              cordic_busy;
  logic              cordic_done;
  logic              cordic_skip;
  logic [15:0]       cordic_cos;
  logic [15:0]       cordic_sin;
  logic              gram_busy;
  logic              gram_write;
  logic [1:0]        gram_read;
  logic [1:0][8:0]   gram_addr;
  logic [3:0]        gram_field;
  logic [1:0]        gram_free;
  logic [1:0]        gram_band;
  logic [1:0]        fetch_band;
  logic              angle_read;
  logic [8:0]        angle_addr;

  logic              plan_start;
  logic              plan_start_half;
  logic [4:0]        plan_p;
  logic [4:0]        plan_q;
  logic [1:0]        plan_start_act;
  logic [1:0][3:0][16:0] plan_coef;
  logic              plan_busy;
  logic              plan_done;
  logic              plan_half;
  logic [1:0]        plan_act;

  rot_seq u_seq (
    .clk           (gclk_unit),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pause_req     (pause_req),
    .paused        (paused),
    .stress_req    (stress_req),
    .stress        (stress),
    .stress_phase  (stress_phase),
    .init_busy     (init_busy),
    .init_addr     (init_addr),
    .angle_start   (angle_start),
    .angle_abort   (angle_abort),
    .angle_band    (angle_band),
    .angle_p       (angle_p),
    .angle_q       (angle_q),
    .angle_busy    (angle_busy),
    .angle_done    (angle_done),
    .angle_skip    (angle_skip),
    .angle_coef    (angle_coef),
    .plan_start    (plan_start),
    .plan_half     (plan_start_half),
    .plan_p        (plan_p),
    .plan_q        (plan_q),
    .plan_act      (plan_start_act),
    .plan_coef     (plan_coef),
    .plan_busy     (plan_busy),
    .plan_done     (plan_done),
    .plan_half_now (plan_half),
    .plan_act_now  (plan_act),
    .cfg_budget    (cfg_budget),
    .job_budget    (job_budget),
    .rest          (rest),
    .rotations     (rotations),
    .steps         (steps),
    .clock_needed  (seq_clock_needed)
  );

  logic [1:0][63:0] band_rdata;
  logic [1:0][63:0] vec_rdata;

  rot_cordic u_cordic (
    .clk      (gclk_unit),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (angle_start),
    .abort    (angle_abort),
    .p        (angle_p),
    .q        (angle_q),
    .rd_valid (angle_read),
    .rd_addr  (angle_addr),
    .rdata0   (band_rdata[0]),
    .rdata1   (band_rdata[1]),
    .busy     (cordic_busy),
    .done     (cordic_done),
    .skip     (cordic_skip),
    .cos_out  (cordic_cos),
    .sin_out  (cordic_sin),
    .clock_needed (cordic_clock_needed)
  );

  rot_gram u_gram (
    .clk        (gclk_unit),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (angle_start),
    .abort      (angle_abort),
    .band       (angle_band),
    .p          (angle_p),
    .q          (angle_q),
    .rd_valid   (gram_read),
    .rd_addr    (gram_addr),
    .rd_field   (gram_field),
    .rd_free    (gram_free),
    .rdata      (vec_rdata),
    .angle_done (cordic_done),
    .angle_skip (cordic_skip),
    .angle_cos  (cordic_cos),
    .angle_sin  (cordic_sin),
    .busy       (gram_busy),
    .done       (angle_done),
    .write      (gram_write),
    .coef       (angle_coef),
    .at_band    (gram_band),
    .clock_needed (gram_clock_needed)
  );

  // A step is known once both its angle and its Gram block are
  assign angle_busy = cordic_busy || gram_busy;
  assign angle_skip = !gram_write;

  logic gclk_fetch;

  clock_gate u_gate_fetch (
    .clk     (gclk_unit),
    .en      (angle_start),
    .test_en (scan_en),
    .gclk    (gclk_fetch)
  );

  always_ff @(posedge gclk_fetch) begin
    fetch_band <= angle_band;
  end

  logic [LANES-1:0]          plan_load_a;
  logic [LANES-1:0]          plan_load_b;
  logic [LANES-1:0]          plan_field_a;
  logic [LANES-1:0]          plan_field_b;
  logic [LANES-1:0][11:0]    plan_load_sel;
  logic [LANES-1:0]          plan_setup;
  logic [LANES-1:0]          plan_dual;
  logic [LANES-1:0]          plan_xb;
  logic [LANES-1:0]          plan_acc;
  logic [LANES-1:0]          plan_beta;
  logic [LANES-1:0][1:0]     plan_ya;
  logic [LANES-1:0][1:0]     plan_yb;
  logic [3:0]                column_fixed;
  logic [3:0]                column_half;
  logic [3:0][3:0]           hold_load;
  logic [3:0]                plan_group_read;
  logic [3:0]                plan_group_write;
  logic [3:0][8:0]           plan_group_addr;
  logic [3:0][1:0]           plan_group_mask;
  logic [3:0][1:0]           plan_group_back;
  logic [3:0][2:0]           plan_group_data;
  logic [3:0][1:0]           plan_group_hold;
  logic [1:0]                plan_vec_read;
  logic [1:0]                plan_vec_write;
  logic [1:0][8:0]           plan_vec_addr;
  logic [1:0][3:0]           plan_vec_mask;
  logic [3:0][3:0][2:0]      role_lanes;
  logic [3:0][2:0]           vec_lanes;

  rot_plan #(
    .LANES (LANES)
  ) u_plan (
    .clk          (gclk_unit),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (plan_start),
    .start_half   (plan_start_half),
    .start_p      (plan_p),
    .start_q      (plan_q),
    .start_act    (plan_start_act),
    .busy         (plan_busy),
    .done         (plan_done),
    .half         (plan_half),
    .act          (plan_act),
    .load_a       (plan_load_a),
    .load_b       (plan_load_b),
    .field_a      (plan_field_a),
    .field_b      (plan_field_b),
    .load_sel     (plan_load_sel),
    .setup        (plan_setup),
    .setup_dual   (plan_dual),
    .setup_xb     (plan_xb),
    .setup_acc    (plan_acc),
    .setup_beta   (plan_beta),
    .setup_ya     (plan_ya),
    .setup_yb     (plan_yb),
    .column_fixed (column_fixed),
    .column_half  (column_half),
    .hold_load    (hold_load),
    .group_read   (plan_group_read),
    .group_write  (plan_group_write),
    .group_addr   (plan_group_addr),
    .group_mask   (plan_group_mask),
    .group_back   (plan_group_back),
    .group_data   (plan_group_data),
    .group_hold   (plan_group_hold),
    .vec_read     (plan_vec_read),
    .vec_write    (plan_vec_write),
    .vec_addr     (plan_vec_addr),
    .vec_mask     (plan_vec_mask),
    .role_lanes   (role_lanes),
    .vec_lanes    (vec_lanes)
  );

  logic                   job_active;
  logic                   job_half;
  logic [3:0]             job_group_read;
  logic [3:0]             job_group_write;
  logic [8:0]             job_group_addr;
  logic [1:0]             job_group_mask;
  logic [1:0]             job_group_back;
  logic                   job_vec_read;
  logic [8:0]             job_vec_addr;
  logic [3:0]             job_vec_mask;
  logic [LANES-1:0]       job_load_a;
  logic [LANES-1:0][7:0]  job_load_sel;
  logic [LANES-1:0]       job_load_h;
  logic                   job_load_row;
  logic [LANES-1:0]       job_setup;
  logic [LANES-1:0]       job_xb;
  logic [LANES-1:0]       job_forget_y;
  logic [LANES-1:0]       job_round;
  logic [LANES-1:0]       job_update;
  logic                   job_row_odd;
  logic [3:0]             job_word;
  logic                   job_hold_h;
  logic                   job_write_pair;
  logic [3:0][63:0]       group_rdata;

  rot_job #(
    .LANES (LANES)
  ) u_job (
    .clk               (gclk_unit),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cmd_valid         (cmd_valid && paused),
    .cmd_kind          (cmd_kind),
    .cmd_band          (cmd_band),
    .label             (job_label[0]),
    .cmd_done          (cmd_done),
    .active            (job_active),
    .half              (job_half),
    .group_read        (job_group_read),
    .group_write       (job_group_write),
    .group_addr        (job_group_addr),
    .group_mask        (job_group_mask),
    .group_back        (job_group_back),
    .vec_read          (job_vec_read),
    .vec_addr          (job_vec_addr),
    .vec_mask          (job_vec_mask),
    .load_a            (job_load_a),
    .load_sel          (job_load_sel),
    .load_h            (job_load_h),
    .load_row          (job_load_row),
    .setup             (job_setup),
    .setup_xb          (job_xb),
    .setup_forget      (job_forget_y),
    .setup_round       (job_round),
    .setup_update      (job_update),
    .row_odd           (job_row_odd),
    .word              (job_word),
    .hold_h            (job_hold_h),
    .update_write_pair (job_write_pair),
    .vec_rdata         (vec_rdata),
    .group_rdata       (group_rdata),
    .v_valid           (v_valid),
    .v_col             (v_col),
    .v_row             (v_row),
    .v_lo              (v_lo),
    .v_hi              (v_hi),
    .d_valid           (d_valid),
    .d_index           (d_index),
    .d_a0              (d_a0),
    .d_a1              (d_a1),
    .clock_needed      (job_clock_needed)
  );

  // ---------------------------------------------------------------------------
  // Root gate
  // ---------------------------------------------------------------------------

  // Each part gives the terms that cover its leaf gates and the registers
  // it clocks directly. The start and abort of the angle and Gram units, the
  // stress loads of the lanes and the fetch band are covered by the
  // sequencer's terms, the result holds by plan_busy and the row factor by
  // the job's.
  logic unit_active;
  logic unit_en;

  assign unit_active = seq_clock_needed || cordic_clock_needed || gram_clock_needed
                    || plan_busy || job_clock_needed || (lane_clock_needed != '0);
  assign unit_en     = !rst_n || unit_active;

  clock_gate u_gate_unit (
    .clk     (clk),
    .en      (unit_en),
    .test_en (test_mode),
    .gclk    (gclk_unit)
  );

  // ---------------------------------------------------------------------------
  // Read data of the active groups
  // ---------------------------------------------------------------------------

  logic [7:0][63:0]  cov_rdata;
  logic              group_half;
  logic [3:0][1:0][31:0] column_data;
  logic [3:0][15:0]  field_data;

  assign group_half = job_active ? job_half : plan_half;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_rdata[g] = group_half ? cov_rdata[4 + g] : cov_rdata[g];
      for (int c = 0; c < 2; c++) begin
        if (column_fixed[g] ? c[0] : column_half[g]) begin
          column_data[g][c] = group_rdata[g][63:32];
        end else begin
          column_data[g][c] = group_rdata[g][31:0];
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      field_data[i] = vec_rdata[i / 2][16 * {plan_half, i[0]} +: 16];
    end
    band_rdata[0] = cov_rdata[{fetch_band, 1'b0}];
    band_rdata[1] = cov_rdata[{fetch_band, 1'b1}];
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  localparam logic [1:0] ACC_NONE   = 2'd0;
  localparam logic [1:0] ACC_SUM    = 2'd1;
  localparam logic [1:0] ACC_UPDATE = 2'd2;

  logic [LANES-1:0][31:0] result32;
  logic [LANES-1:0][15:0] result16;
  logic [LANES-1:0][31:0] raw;
  logic [31:0]            h_value;
  logic [31:0]            stress_word;
  logic [16:0]            stress_y;
  logic [16:0]            yi_even;
  logic [16:0]            yi_odd;

  assign stress_word = stress_phase ? 32'h5555_5555 : 32'haaaa_aaaa;
  assign stress_y    = stress_phase ? 17'h0_5555 : 17'h1_aaaa;
  assign yi_even     = 17'($signed(yi[{job_word, 1'b0}]));
  assign yi_odd      = 17'($signed(yi[{job_word, 1'b1}]));

  // Coefficient of M for band beta of the launched pair, 17 bits as it is
  function automatic logic [16:0] angle_operand(input logic beta, input logic [1:0] code);
    return plan_coef[beta][code];
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [31:0] load_data;
    logic [15:0] load_field;
    logic [16:0] setup_ya;
    logic [16:0] setup_yb;
    logic [1:0]  setup_acc;
    logic [1:0]  setup_round;

    always_comb begin
      load_data = '0;
      for (int s = 0; s < 8; s++) begin
        if (plan_load_sel[l][s] || job_load_sel[l][s]) begin
          load_data = load_data | column_data[s / 2][s % 2];
        end
      end
      if (job_load_h[l]) begin
        load_data = h_value;
      end
      if (l == 0 && job_load_row) begin
        load_data = job_row_odd ? 32'($signed(yi_odd)) : 32'($signed(yi_even));
      end
      if (stress) begin
        load_data = stress_word;
      end
      load_field = '0;
      for (int i = 0; i < 4; i++) begin
        if (plan_load_sel[l][8 + i]) begin
          load_field = load_field | field_data[i];
        end
      end
    end

    always_comb begin
      if (stress) begin
        setup_ya = stress_y;
      end else if (job_forget_y[l]) begin
        setup_ya = {1'b0, job_forget};
      end else if (job_setup[l]) begin
        setup_ya = (l % 2 == 1) ? yi_odd : yi_even;
      end else begin
        setup_ya = angle_operand(plan_beta[l], plan_ya[l]);
      end
      setup_yb = stress ? ~stress_y : angle_operand(plan_beta[l], plan_yb[l]);
      if (job_update[l]) begin
        setup_acc = ACC_UPDATE;
      end else if (plan_acc[l]) begin
        setup_acc = ACC_SUM;
      end else begin
        setup_acc = ACC_NONE;
      end
      if (job_setup[l]) begin
        setup_round = job_round[l] ? 2'd2 : 2'd0;
      end else if (plan_setup[l] && !plan_acc[l]) begin
        setup_round = 2'd1;
      end else begin
        setup_round = 2'd0;
      end
    end

    rot_lane u_lane (
      .clk         (gclk_unit),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .load_a      (plan_load_a[l] || job_load_a[l] || stress),
      .load_b      (plan_load_b[l] || job_load_h[l] || (l == 0 && job_load_row) || stress),
      .load_data   (load_data),
      .field_a     (plan_field_a[l]),
      .field_b     (plan_field_b[l]),
      .load_field  (load_field),
      .setup       (plan_setup[l] || job_setup[l] || stress),
      .setup_dual  (plan_dual[l]),
      .setup_xb    (plan_xb[l] || job_xb[l] || (stress && stress_phase)),
      .setup_ya    (setup_ya),
      .setup_yb    (setup_yb),
      .setup_acc   (setup_acc),
      .setup_round (setup_round),
      .result32       (result32[l]),
      .result16       (result16[l]),
      .raw         (raw[l]),
      .clock_needed (lane_clock_needed[l])
    );
  end

  // Row factor h = yi(row) f of the update
  logic gclk_h;

  clock_gate u_gate_h (
    .clk     (gclk_unit),
    .en      (job_hold_h),
    .test_en (scan_en),
    .gclk    (gclk_h)
  );

  always_ff @(posedge gclk_h) begin
    h_value <= raw[0];
  end

  // ---------------------------------------------------------------------------
  // Result holds and write data of each group
  // ---------------------------------------------------------------------------

  localparam logic [2:0] D_LANES  = 3'd0;
  localparam logic [2:0] D_HOLD23 = 3'd2;
  localparam logic [2:0] D_HOLD   = 3'd3;
  localparam logic [2:0] D_LANE2  = 3'd4;

  logic [3:0][63:0] group_din;

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic            gclk_hold;
    logic [3:0][31:0] hold;

    clock_gate u_gate_hold (
      .clk     (gclk_unit),
      .en      (|hold_load[g]),
      .test_en (scan_en),
      .gclk    (gclk_hold)
    );

    always_ff @(posedge gclk_hold) begin
      for (int n = 0; n < 4; n++) begin
        if (hold_load[g][n]) begin
          hold[n] <= result32[role_lanes[g][n]];
        end
      end
    end

    always_comb begin
      if (job_active) begin
        group_din[g] = (job_write_pair && LANES >= 4) ? {result32[LANES >= 4 ? 3 : 1], result32[LANES >= 4 ? 2 : 0]} : {result32[1], result32[0]};
      end else begin
        case (plan_group_data[g])
          D_LANES:  group_din[g] = {result32[role_lanes[g][1]], result32[role_lanes[g][0]]};
          D_HOLD23: group_din[g] = {hold[3], hold[2]};
          D_HOLD:   group_din[g] = {2{hold[plan_group_hold[g]]}};
          D_LANE2:  group_din[g] = {2{result32[2]}};
          default:  group_din[g] = {2{hold[plan_group_hold[g]]}};
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Class macros
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < 8; m++) begin : u_cov
    logic       owner_busy;
    logic       req_read;
    logic       req_write;
    logic [8:0] req_addr;
    logic [1:0] req_mask;
    logic [1:0] req_back;

    // Owners of the macro: the plan in a step of its band, a job of its
    // half and the angle fetch of its band
    assign owner_busy = (plan_busy && plan_half == 1'(m / 4) && plan_act[(m / 2) % 2])
                     || (job_active && job_half == 1'(m / 4))
                     || (angle_read && fetch_band == 2'(m / 2));

    always_comb begin
      req_read  = 1'b0;
      req_write = 1'b0;
      req_addr  = '0;
      req_mask  = '0;
      req_back  = '0;
      if (plan_busy && plan_half == 1'(m / 4)) begin
        req_read  = plan_group_read[m % 4];
        req_write = plan_group_write[m % 4];
        req_addr  = plan_group_addr[m % 4];
        req_mask  = plan_group_mask[m % 4];
        req_back  = plan_group_back[m % 4];
      end
      if (job_active && job_half == 1'(m / 4)) begin
        req_read  = job_group_read[m % 4];
        req_write = job_group_write[m % 4];
        req_addr  = job_group_addr;
        req_mask  = job_group_mask;
        req_back  = job_group_back & {2{job_group_read[m % 4]}};
      end
      if (angle_read && fetch_band == 2'(m / 2)) begin
        req_read  = 1'b1;
        req_addr  = angle_addr;
        req_mask  = 2'b11;
        req_back  = 2'b00;
      end
    end

    rot_mem #(
      .FIELDS (2),
      .ROWS   (0)
    ) u_mem (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .fill_init   (init_busy),
      .fill_stress (stress),
      .fill_addr   (init_addr),
      .fill_phase  (stress_phase),
      .owner_busy  (owner_busy),
      .req_read    (req_read),
      .req_write   (req_write),
      .req_addr    (req_addr),
      .req_data    (group_din[m % 4]),
      .req_mask    (req_mask),
      .req_back    (req_back),
      .rdata       (cov_rdata[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Eigenvector macros
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < 2; m++) begin : u_vec
    logic        owner_busy;
    logic        req_read;
    logic        req_write;
    logic [8:0]  req_addr;
    logic [3:0]  req_mask;
    logic [3:0]  req_back;
    logic [63:0] req_data;

    assign req_data = {2{result16[vec_lanes[2 * m + 1]], result16[vec_lanes[2 * m]]}};

    // Owners of the macro: the plan, the Gram block and the V stream
    assign owner_busy = plan_busy || gram_busy || job_active;

    // The Gram block reads in cycles that the plan and the job leave free
    assign gram_free[m] = !(plan_busy && (plan_vec_read[m] || plan_vec_write[m])) && !job_vec_read;

    always_comb begin
      req_read  = plan_busy && plan_vec_read[m];
      req_write = plan_busy && plan_vec_write[m];
      req_addr  = plan_vec_addr[m];
      req_mask  = plan_vec_mask[m];
      req_back  = plan_vec_read[m] ? plan_vec_mask[m] : 4'b0000;
      if (gram_read[m] && gram_free[m]) begin
        req_read  = 1'b1;
        req_write = 1'b0;
        req_addr  = gram_addr[m];
        req_mask  = gram_field;
        req_back  = 4'b0000;
      end
      if (job_vec_read) begin
        req_read  = 1'b1;
        req_write = 1'b0;
        req_addr  = job_vec_addr;
        req_mask  = job_vec_mask;
        req_back  = 4'b0000;
      end
    end

    rot_mem #(
      .FIELDS (4),
      .ROWS   (m)
    ) u_mem (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .fill_init   (init_busy),
      .fill_stress (stress),
      .fill_addr   (init_addr),
      .fill_phase  (stress_phase),
      .owner_busy  (owner_busy),
      .req_read    (req_read),
      .req_write   (req_write),
      .req_addr    (req_addr),
      .req_data    (req_data),
      .req_mask    (req_mask),
      .req_back    (req_back),
      .rdata       (vec_rdata[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Nothing starts and no macro is requested during a rest
  assert property (@(posedge clk)
    rest |-> !(angle_start || plan_start || angle_read || (gram_read != 2'b00) || job_active))
    else $error("%m: engine activity during a rest");

  // The Gram block reads a band's columns only while no writing step of that
  // band is in flight, and never while the job owns the macros.
  for (genvar m = 0; m < 2; m++) begin : g_gram_check
    assert property (@(posedge clk)
      (gram_read[m] && gram_free[m])
      |-> !(plan_busy && (plan_half == gram_band[1]) && plan_act[gram_band[0]]))
      else $error("%m: Gram read of band %0d with a writing step in flight", gram_band);

    assert property (@(posedge clk)
      gram_read[m] |-> !job_active)
      else $error("%m: Gram read during a job");
  end

  // Gram block of every launched step complete before its first class
  // matrix read. A band's mark is set when its step result is known and
  // cleared when its next angle starts or its step launches.
  logic [3:0] gram_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_known <= 4'b0000;
    end else if (angle_abort) begin
      gram_known <= 4'b0000;
    end else begin
      if (angle_start) begin
        gram_known[angle_band] <= 1'b0;
      end
      if (angle_done) begin
        gram_known[gram_band] <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (plan_start && plan_start_act[b]) begin
          gram_known[{plan_start_half, 1'(b)}] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_launch_check
    assert property (@(posedge clk)
      (plan_start && plan_start_act[b]) |-> gram_known[{plan_start_half, 1'(b)}])
      else $error("%m: step of band %0d launched before its Gram block was complete", {plan_start_half, 1'(b)});
  end

  // Coefficients reach the lane multipliers unclipped, 32768 and above
  // included. Passes of a band that does not write in the pair carry no
  // coefficients and are left out.
  for (genvar l = 0; l < LANES; l++) begin : g_operand_check
    logic plan_pass;

    assign plan_pass = plan_setup[l] && plan_act[plan_beta[l]] && !job_setup[l] && !job_forget_y[l] && !stress;

    assert property (@(posedge clk)
      plan_pass |-> (g_lane[l].setup_ya == plan_coef[plan_beta[l]][plan_ya[l]]))
      else $error("%m: lane %0d Y operand differs from its coefficient", l);

    assert property (@(posedge clk)
      (plan_pass && plan_dual[l]) |-> (g_lane[l].setup_yb == plan_coef[plan_beta[l]][plan_yb[l]]))
      else $error("%m: lane %0d second Y operand differs from its coefficient", l);

    cover property (@(posedge clk)
      plan_pass && ($signed(g_lane[l].setup_ya) >= 17'sd32768));
  end

endmodule
