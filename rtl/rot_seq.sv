// ============================================================================
// rot_seq.sv   step sequencer, init pass and stress mode
// ============================================================================

module rot_seq (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Job control
  input  logic              pause_req,
  output logic              paused,

  // Stress mode
  input  logic              stress_req,
  output logic              stress,
  output logic              stress_phase,

  // Init pass
  output logic              init_busy,
  output logic [8:0]        init_addr,

  // Angle unit
  output logic              angle_start,
  output logic              angle_abort,
  output logic [1:0]        angle_band,
  output logic [4:0]        angle_p,
  output logic [4:0]        angle_q,
  input  logic              angle_busy,
  input  logic              angle_done,
  input  logic              angle_skip,
  input  logic [3:0][16:0]  angle_coef,

  // Rotation plan
  output logic              plan_start,
  output logic              plan_half,
  output logic [4:0]        plan_p,
  output logic [4:0]        plan_q,
  output logic [1:0]        plan_act,
  output logic [1:0][3:0][16:0] plan_coef,
  input  logic              plan_busy,
  input  logic              plan_done,
  input  logic              plan_half_now,
  input  logic [1:0]        plan_act_now,

  // Step budget in sweeps, from the core snapshot and the job's snapshot
  input  logic [7:0]        cfg_budget,
  input  logic [7:0]        job_budget,

  // Status
  output logic              rest,
  output logic [31:0]       rotations,
  output logic [31:0]       steps,

  // Terms of the engine's root gate
  output logic              clock_needed
);

  // ---------------------------------------------------------------------------
  // Step positions
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0] band;
    logic [4:0] p;
    logic [4:0] q;
  } position_t;

  // Next pair in the cyclic order (0,1), (0,2), ..., (30,31)
  function automatic position_t advance(input position_t at, input logic [1:0] count);
    position_t next;
    logic [2:0] band_sum;
    next     = at;
    band_sum = {1'b0, at.band} + {1'b0, count};
    next.band = band_sum[1:0];
    if (band_sum[2]) begin
      if (at.q != 5'd31) begin
        next.q = at.q + 5'd1;
      end else if (at.p != 5'd30) begin
        next.p = at.p + 5'd1;
        next.q = at.p + 5'd2;
      end else begin
        next.p = 5'd0;
        next.q = 5'd1;
      end
    end
    return next;
  endfunction

  localparam position_t FIRST = '{band: 2'd0, p: 5'd0, q: 5'd1};

  position_t done_at;
  position_t angle_at;
  position_t pending_at;

  // Results waiting for launch, in step order. A skipped entry is a step
  // that writes nothing.
  logic [1:0]            entry_valid;
  logic [1:0]            entry_skip;
  logic [1:0][3:0][16:0] entry_coef;
  position_t [1:0]       entry_at;

  logic [1:0]  run_steps;
  logic [1:0]  run_rotations;
  logic        run_free;
  logic        discard;
  logic        complete_skip;
  logic        launch_pair;
  logic        launch_single;
  logic        launch_alone;
  logic        band_busy;

  // ---------------------------------------------------------------------------
  // Init pass and stress mode
  // ---------------------------------------------------------------------------

  logic armed;
  logic stress_pending;
  logic enter_stress;
  logic spent;
  logic reload;

  // Gates in front of registers with an asynchronous reset are also open
  // during the reset, because a simulator whose reset is low from the start
  // sees no falling edge and takes the reset only at a clock edge. The
  // registers keep their own load conditions for every other cycle.
  logic gclk_init;

  clock_gate u_gate_init (
    .clk     (clk),
    .en      (!rst_n || init_busy),
    .test_en (scan_en),
    .gclk    (gclk_init)
  );

  always_ff @(posedge gclk_init or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_addr <= 9'd0;
    end else if (init_busy) begin
      init_addr <= init_addr + 9'd1;
      if (init_addr == 9'd511) begin
        init_busy <= 1'b0;
      end
    end
  end

  // Mode, pause and budget registers. The stress request opens the gate only
  // while it can move armed or stress_pending, so that a rest with the
  // request low keeps the gate shut.
  logic control_en;
  logic gclk_control;

  assign control_en = !rst_n || init_busy || (armed == stress_req) || stress_pending || stress
                   || pause_req || paused || angle_start;

  clock_gate u_gate_control (
    .clk     (clk),
    .en      (control_en),
    .test_en (scan_en),
    .gclk    (gclk_control)
  );

  // Entry is armed only once the request was seen low after reset, so that
  // a request still high from before the reset does not enter the mode.
  always_ff @(posedge gclk_control or negedge rst_n) begin
    if (!rst_n) begin
      armed          <= 1'b0;
      stress_pending <= 1'b0;
      stress         <= 1'b0;
      stress_phase   <= 1'b0;
    end else begin
      if (!stress_req) begin
        armed <= 1'b1;
      end
      if (armed && stress_req) begin
        stress_pending <= 1'b1;
      end
      if (enter_stress) begin
        stress <= 1'b1;
      end
      if (stress) begin
        stress_phase <= !stress_phase;
      end
    end
  end

  assign run_free     = !plan_busy && !init_busy && !stress;
  assign enter_stress = run_free && stress_pending && !pause_req && !paused;

  // ---------------------------------------------------------------------------
  // Launch and completion
  // ---------------------------------------------------------------------------

  // A skipped step at the head completes once all earlier steps have
  // completed, also while a job waits. An even step rotates together with
  // the next step of its pair, so it waits for that step's angle.
  assign complete_skip = run_free && !paused && entry_valid[0] && entry_skip[0];
  assign launch_pair   = run_free && !pause_req && !paused && !stress_pending
                      && entry_valid[0] && !entry_skip[0] && !entry_at[0].band[0] && entry_valid[1];
  assign launch_single = run_free && !pause_req && !paused && !stress_pending
                      && entry_valid[0] && !entry_skip[0] && entry_at[0].band[0];

  // A spent allowance can end on an even step whose partner is never
  // issued, after a job that came between an even skip and its partner's
  // angle. That step goes alone, as a pair whose odd step skips, so that
  // the block still ends in a rest at its exact step count.
  assign launch_alone  = run_free && !pause_req && !paused && !stress_pending && spent
                      && !angle_busy && !angle_done && (entry_valid == 2'b01)
                      && !entry_skip[0] && !entry_at[0].band[0];

  assign discard = run_free && (enter_stress || (pause_req && !paused && !complete_skip));

  always_ff @(posedge gclk_control or negedge rst_n) begin
    if (!rst_n) begin
      paused <= 1'b0;
    end else if (!pause_req) begin
      paused <= 1'b0;
    end else if (discard) begin
      paused <= 1'b1;
    end
  end

  assign plan_start = launch_pair || launch_single || launch_alone;
  assign plan_half  = entry_at[0].band[1];
  assign plan_p     = entry_at[0].p;
  assign plan_q     = entry_at[0].q;

  logic gclk_coef;

  clock_gate u_gate_coef (
    .clk     (clk),
    .en      (plan_start),
    .test_en (scan_en),
    .gclk    (gclk_coef)
  );

  always_ff @(posedge gclk_coef) begin
    if (launch_pair) begin
      plan_coef <= {entry_coef[1], entry_coef[0]};
    end else if (launch_alone) begin
      plan_coef[0] <= entry_coef[0];
    end else begin
      plan_coef[1] <= entry_coef[0];
    end
  end

  always_comb begin
    plan_act = 2'b00;
    if (launch_pair) begin
      plan_act = {!entry_skip[1], 1'b1};
    end else if (launch_single) begin
      plan_act = 2'b10;
    end else if (launch_alone) begin
      plan_act = 2'b01;
    end
  end

  // Step and rotation counts
  logic count_en;
  logic gclk_count;

  assign count_en = !rst_n || plan_done || complete_skip || plan_start;

  clock_gate u_gate_count (
    .clk     (clk),
    .en      (count_en),
    .test_en (scan_en),
    .gclk    (gclk_count)
  );

  always_ff @(posedge gclk_count or negedge rst_n) begin
    if (!rst_n) begin
      steps         <= 32'd0;
      rotations     <= 32'd0;
      done_at       <= FIRST;
      run_steps     <= 2'd0;
      run_rotations <= 2'd0;
    end else begin
      if (plan_done) begin
        steps     <= steps + 32'(run_steps);
        rotations <= rotations + 32'(run_rotations);
        done_at   <= advance(done_at, run_steps);
      end else if (complete_skip) begin
        steps   <= steps + 32'd1;
        done_at <= advance(done_at, 2'd1);
      end
      if (launch_pair) begin
        run_steps     <= 2'd2;
        run_rotations <= entry_skip[1] ? 2'd1 : 2'd2;
      end else if (launch_single || launch_alone) begin
        run_steps     <= 2'd1;
        run_rotations <= 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Angles ahead
  // ---------------------------------------------------------------------------

  // A band with a writing step in flight is read only after its last
  // write, by the angle unit and the Gram block alike.
  assign band_busy = plan_busy && (angle_at.band[1] == plan_half_now) && plan_act_now[angle_at.band[0]];

  assign angle_start = !init_busy && !stress && !pause_req && !paused && !stress_pending && !spent
                    && !angle_busy && !angle_done && !entry_valid[1] && !band_busy;
  assign angle_abort = discard;
  assign angle_band  = angle_at.band;
  assign angle_p     = angle_at.p;
  assign angle_q     = angle_at.q;

  logic [1:0] shift_out;

  assign shift_out = launch_pair ? 2'd2 : ((launch_single || launch_alone || complete_skip) ? 2'd1 : 2'd0);

  logic queue_en;
  logic gclk_queue;

  assign queue_en = !rst_n || discard || angle_start || angle_done || (shift_out != 2'd0);

  clock_gate u_gate_queue (
    .clk     (clk),
    .en      (queue_en),
    .test_en (scan_en),
    .gclk    (gclk_queue)
  );

  always_ff @(posedge gclk_queue or negedge rst_n) begin
    if (!rst_n) begin
      angle_at    <= FIRST;
      pending_at  <= FIRST;
      entry_valid <= 2'b00;
    end else if (discard) begin
      angle_at    <= done_at;
      entry_valid <= 2'b00;
    end else begin
      if (angle_start) begin
        pending_at <= angle_at;
        angle_at   <= advance(angle_at, 2'd1);
      end
      case (shift_out)
        2'd2: begin
          entry_valid <= 2'b00;
        end
        2'd1: begin
          entry_valid <= {1'b0, entry_valid[1]};
        end
        default: begin
        end
      endcase
      if (angle_done) begin
        if (shift_out == 2'd2 || (shift_out == 2'd1 && !entry_valid[1]) || (shift_out == 2'd0 && !entry_valid[0])) begin
          entry_valid[0] <= 1'b1;
        end else begin
          entry_valid[1] <= 1'b1;
        end
      end
    end
  end

  // Entry data moves with the valid bits
  logic write_first;

  assign write_first = (shift_out == 2'd2) || (shift_out == 2'd1 && !entry_valid[1])
                    || (shift_out == 2'd0 && !entry_valid[0]);

  logic entry_en;
  logic gclk_entry;

  assign entry_en = (shift_out == 2'd1) || (angle_done && !discard);

  clock_gate u_gate_entry (
    .clk     (clk),
    .en      (entry_en),
    .test_en (scan_en),
    .gclk    (gclk_entry)
  );

  always_ff @(posedge gclk_entry) begin
    if (shift_out == 2'd1) begin
      entry_skip[0] <= entry_skip[1];
      entry_coef[0] <= entry_coef[1];
      entry_at[0]   <= entry_at[1];
    end
    if (angle_done && !discard) begin
      if (write_first) begin
        entry_skip[0] <= angle_skip;
        entry_coef[0] <= angle_coef;
        entry_at[0]   <= pending_at;
      end else begin
        entry_skip[1] <= angle_skip;
        entry_coef[1] <= angle_coef;
        entry_at[1]   <= pending_at;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Root gate terms
  // ---------------------------------------------------------------------------

  // An allowance not yet spent stands for angle_start, and the head of the
  // queue for a launch, a skip completing and the queue shift. A discard
  // needs pause_req or stress_pending.
  logic stress_arming;

  assign stress_arming = (armed == stress_req);

  assign clock_needed = init_busy || stress_arming || stress_pending || stress
                     || pause_req || paused || !spent || entry_valid[0];

  // ---------------------------------------------------------------------------
  // Step budget and rest
  // ---------------------------------------------------------------------------

  localparam int SWEEP = 1984;

  logic [18:0] left;
  logic        limited;
  logic [7:0]  reload_budget;

  // No job has latched a budget when the init pass ends, so the core
  // snapshot is taken there. A job end takes the budget of its own snapshot.
  assign reload        = (paused && !pause_req) || (init_busy && init_addr == 9'd511);
  assign reload_budget = init_busy ? cfg_budget : job_budget;

  always_ff @(posedge gclk_control or negedge rst_n) begin
    if (!rst_n) begin
      left    <= 19'd0;
      limited <= 1'b0;
      spent   <= 1'b0;
    end else if (reload) begin
      left    <= 19'(reload_budget) * 19'(SWEEP);
      limited <= (reload_budget != 8'd0);
      spent   <= 1'b0;
    end else if (angle_start && limited) begin
      left <= left - 19'd1;
      if (left == 19'd1) begin
        spent <= 1'b1;
      end
    end
  end

  assign rest = spent && !init_busy && !stress && !stress_pending && !pause_req && !paused
             && (entry_valid == 2'b00) && !angle_busy && !angle_done && !plan_busy;

endmodule
