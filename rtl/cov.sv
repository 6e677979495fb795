// ============================================================================
// cov.sv   block-end job controller
// ============================================================================

module cov (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,

  // Goertzel bank
  input  logic              block_done,
  output logic              job_busy,
  output logic              x_start,
  output logic [1:0]        x_band,

  // Projection
  input  logic              x_loaded,
  input  logic              y_ready,

  // Classifier
  output logic [1:0]        d_band,
  input  logic              feat_done,
  output logic              decide,

  // Configuration snapshot
  input  logic [1:0]        cfg_label,
  input  logic [15:0]       cfg_forget,
  input  logic [3:0]        cfg_kb,
  input  logic [3:0]        cfg_ks,
  input  logic              cfg_adapt,
  input  logic              cfg_irq_en,
  input  logic [15:0][7:0]  cfg_weights,
  input  logic [7:0]        cfg_budget,
  output logic [1:0]        job_label,
  output logic [15:0]       job_forget,
  output logic [3:0]        job_kb,
  output logic [3:0]        job_ks,
  output logic              job_adapt,
  output logic              job_irq_en,
  output logic [15:0][7:0]  job_weights,
  output logic [7:0]        job_budget,

  // Rotation engine
  output logic              pause_req,
  input  logic              paused,
  output logic              cmd_valid,
  output logic [1:0]        cmd_kind,
  output logic [1:0]        cmd_band,
  input  logic              cmd_done,
  input  logic [31:0]       steps,

  // Status
  output logic [31:0]       job_steps,
  output logic [31:0]       blocks
);

  localparam logic [1:0] KIND_V      = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_DIAG   = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    PAUSE,
    X_LOAD,
    V_STREAM,
    Y_WAIT,
    UPDATE,
    DIAG,
    FEATURES,
    RELEASE
  } state_t;

  state_t     state;
  logic [1:0] band;
  logic       x_seen;
  logic       y_seen;
  logic       feat_seen;
  logic       latch;
  logic       gclk_latch;
  logic       unit_en;
  logic       gclk_unit;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // The handshakes from prj and cls can arrive before the state that waits
  // for them, so each one is remembered from the start of its band. The
  // x_loaded and y_ready levels still show the last band while x_start is
  // high, so they are ignored in that cycle.
  always_ff @(posedge gclk_unit or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      band      <= 2'd0;
      job_busy  <= 1'b0;
      pause_req <= 1'b0;
      x_start   <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_kind  <= KIND_V;
      decide    <= 1'b0;
      x_seen    <= 1'b0;
      y_seen    <= 1'b0;
      feat_seen <= 1'b0;
    end else begin
      x_start   <= 1'b0;
      cmd_valid <= 1'b0;
      decide    <= 1'b0;
      if (x_loaded && !x_start) begin
        x_seen <= 1'b1;
      end
      if (y_ready && !x_start) begin
        y_seen <= 1'b1;
      end
      if (feat_done) begin
        feat_seen <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (block_done) begin
            state     <= PAUSE;
            job_busy  <= 1'b1;
            pause_req <= 1'b1;
          end
        end
        PAUSE: begin
          if (paused) begin
            state     <= X_LOAD;
            band      <= 2'd0;
            x_start   <= 1'b1;
            x_seen    <= 1'b0;
            y_seen    <= 1'b0;
            feat_seen <= 1'b0;
          end
        end
        X_LOAD: begin
          if (x_seen) begin
            state     <= V_STREAM;
            cmd_valid <= 1'b1;
            cmd_kind  <= KIND_V;
          end
        end
        V_STREAM: begin
          if (cmd_done) begin
            state <= Y_WAIT;
          end
        end
        Y_WAIT: begin
          if (y_seen) begin
            cmd_valid <= 1'b1;
            if (job_label[1]) begin
              state    <= DIAG;
              cmd_kind <= KIND_DIAG;
            end else begin
              state    <= UPDATE;
              cmd_kind <= KIND_UPDATE;
            end
          end
        end
        UPDATE: begin
          if (cmd_done) begin
            state     <= DIAG;
            cmd_valid <= 1'b1;
            cmd_kind  <= KIND_DIAG;
          end
        end
        DIAG: begin
          if (cmd_done) begin
            state <= FEATURES;
          end
        end
        FEATURES: begin
          if (feat_seen) begin
            if (band == 2'd3) begin
              state  <= RELEASE;
              decide <= 1'b1;
            end else begin
              state     <= X_LOAD;
              band      <= band + 2'd1;
              x_start   <= 1'b1;
              x_seen    <= 1'b0;
              y_seen    <= 1'b0;
              feat_seen <= 1'b0;
            end
          end
        end
        RELEASE: begin
          state     <= IDLE;
          job_busy  <= 1'b0;
          pause_req <= 1'b0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Job count
  logic gclk_blocks;

  clock_gate u_gate_blocks (
    .clk     (gclk_unit),
    .en      (!rst_n || state == RELEASE),
    .test_en (scan_en),
    .gclk    (gclk_blocks)
  );

  always_ff @(posedge gclk_blocks or negedge rst_n) begin
    if (!rst_n) begin
      blocks <= 32'd0;
    end else if (state == RELEASE) begin
      blocks <= blocks + 32'd1;
    end
  end

  assign x_band   = band;
  assign d_band   = band;
  assign cmd_band = band;

  // ---------------------------------------------------------------------------
  // Snapshot and step count at the job start
  // ---------------------------------------------------------------------------

  assign latch = (state == PAUSE) && paused;

  clock_gate u_gate_latch (
    .clk     (gclk_unit),
    .en      (latch),
    .test_en (scan_en),
    .gclk    (gclk_latch)
  );

  always_ff @(posedge gclk_latch or negedge rst_n) begin
    if (!rst_n) begin
      job_steps   <= 32'd0;
      job_label   <= 2'd3;
      job_forget  <= 16'd0;
      job_kb      <= 4'd0;
      job_ks      <= 4'd0;
      job_adapt   <= 1'b0;
      job_irq_en  <= 1'b0;
      job_weights <= '0;
      job_budget  <= 8'd0;
    end else begin
      job_steps   <= steps;
      job_label   <= cfg_label;
      job_forget  <= cfg_forget;
      job_kb      <= cfg_kb;
      job_ks      <= cfg_ks;
      job_adapt   <= cfg_adapt;
      job_irq_en  <= cfg_irq_en;
      job_weights <= cfg_weights;
      job_budget  <= cfg_budget;
    end
  end

  // ---------------------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------------------

  // Outside a job the sequence moves only on a job request, on the fall of
  // its own pulses and on a handshake that it has not yet seen. Nothing in
  // the controller needs edges to settle, so there is no settle count.
  logic job_running;
  logic job_request;
  logic pulse_pending;
  logic handshake_seen;
  logic unit_active;

  assign job_running = state != IDLE;
  assign job_request = block_done;
  assign pulse_pending = x_start | cmd_valid | decide;
  assign handshake_seen = (x_loaded & !x_seen) | (y_ready & !y_seen) | (feat_done & !feat_seen);

  assign unit_active = job_running | job_request | pulse_pending | handshake_seen;
  assign unit_en = !rst_n | unit_active;

  clock_gate u_gate_unit (
    .clk     (clk),
    .en      (unit_en),
    .test_en (test_mode),
    .gclk    (gclk_unit)
  );

endmodule
