// ============================================================================
// jackdaw_core.sv   decoder core, wiring of all units
// ============================================================================

module jackdaw_core #(
  parameter int LANES          = 3,
  parameter int BUDGET_DEFAULT = 2
) (
  // Clocks and resets
  input  logic       clk,
  input  logic       smp_clk,
  input  logic       ring_clk,
  input  logic       tck,
  input  logic       rst_core_n,
  input  logic       rst_smp_core_n,
  input  logic       rst_smp_n,
  input  logic       rst_dec_n,
  input  logic       rst_handshake_n,
  input  logic       rst_ring_n,
  input  logic       rst_tap_n,
  output logic       core_soft_reset,
  output logic       sample_soft_reset,

  // Sample port
  input  logic       smp_frame,
  input  logic [7:0] smp_data,

  // Decision port
  output logic [7:0] dec_score,
  output logic       dec_decision,
  output logic       dec_valid,
  output logic       dec_irq,

  // Register ring
  input  logic       ring_din,
  output logic       ring_dout,

  // TAP
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  // Scan
  input  logic       scan_en,
  input  logic       test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched in the layout, which connects these inputs.
  input  logic [7:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0] scan_out
);

  // Sample FIFO
  logic              fifo_valid;
  logic [20:0]       fifo_data;
  logic              fifo_ready;
  logic              fifo_overflow;

  // Block end and x stream
  logic              block_done;
  logic              overrun;
  logic              job_busy;
  logic              x_start;
  logic [1:0]        x_band;
  logic              x_valid;
  logic [4:0]        x_chan;
  logic [15:0]       x_i;
  logic [15:0]       x_q;
  logic              x_loaded;

  // Projection
  logic              v_valid;
  logic [4:0]        v_col;
  logic [3:0]        v_row;
  logic [15:0]       v_lo;
  logic [15:0]       v_hi;
  logic              y_ready;
  logic              y_store;
  logic [31:0][15:0] yi;
  logic [31:0][15:0] yq;

  // Diagonals and decision
  logic              d_valid;
  logic [4:0]        d_index;
  logic [31:0]       d_a0;
  logic [31:0]       d_a1;
  logic [1:0]        d_band;
  logic              feat_done;
  logic              decide;
  logic              word_valid;
  logic [9:0]        word;

  // Rotation engine control
  logic              pause_req;
  logic              paused;
  logic              cmd_valid;
  logic [1:0]        cmd_kind;
  logic [1:0]        cmd_band;
  logic              cmd_done;
  logic              stress_request;
  logic              stress_req;
  logic              stress;

  // Configuration snapshot
  logic [1:0]        cfg_label;
  logic [15:0]       cfg_forget;
  logic [3:0]        cfg_kb;
  logic [3:0]        cfg_ks;
  logic              cfg_adapt;
  logic              cfg_irq_en;
  logic [15:0][7:0]  cfg_weights;
  logic [7:0]        cfg_budget;
  logic [1:0]        job_label;
  logic [15:0]       job_forget;
  logic [3:0]        job_kb;
  logic [3:0]        job_ks;
  logic              job_adapt;
  logic              job_irq_en;
  logic [15:0][7:0]  job_weights;
  logic [7:0]        job_budget;

  // Status
  logic              init_busy;
  logic              rest;
  logic [31:0]       job_steps;
  logic [31:0]       rotations;
  logic [31:0]       steps;
  logic [31:0]       blocks;

  // ==========================================================================
  // Sample receiver
  // ==========================================================================

  smp_rx u_smp_rx (
    .smp_clk       (smp_clk),
    .smp_rst_n     (rst_smp_n),
    .test_mode     (test_mode),
    .smp_frame     (smp_frame),
    .smp_data      (smp_data),
    .clk           (clk),
    .core_rst_n    (rst_smp_core_n),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_ready    (fifo_ready),
    .fifo_overflow (fifo_overflow)
  );

  // ==========================================================================
  // Goertzel bank
  // ==========================================================================

  gtz u_gtz (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_ready (fifo_ready),
    .job_busy   (job_busy),
    .stress     (stress),
    .block_done (block_done),
    .overrun    (overrun),
    .x_start    (x_start),
    .x_band     (x_band),
    .x_valid    (x_valid),
    .x_chan     (x_chan),
    .x_i        (x_i),
    .x_q        (x_q)
  );

  // ==========================================================================
  // Projection
  // ==========================================================================

  prj u_prj (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .scan_en  (scan_en),
    .test_mode (test_mode),
    .x_start  (x_start),
    .x_valid  (x_valid),
    .x_chan   (x_chan),
    .x_i      (x_i),
    .x_q      (x_q),
    .x_loaded (x_loaded),
    .v_valid  (v_valid),
    .v_col    (v_col),
    .v_row    (v_row),
    .v_lo     (v_lo),
    .v_hi     (v_hi),
    .y_ready  (y_ready),
    .y_store  (y_store),
    .yi       (yi),
    .yq       (yq)
  );

  // ==========================================================================
  // Block-end job control
  // ==========================================================================

  cov u_cov (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .block_done  (block_done),
    .job_busy    (job_busy),
    .x_start     (x_start),
    .x_band      (x_band),
    .x_loaded    (x_loaded),
    .y_ready     (y_ready),
    .d_band      (d_band),
    .feat_done   (feat_done),
    .decide      (decide),
    .cfg_label   (cfg_label),
    .cfg_forget  (cfg_forget),
    .cfg_kb      (cfg_kb),
    .cfg_ks      (cfg_ks),
    .cfg_adapt   (cfg_adapt),
    .cfg_irq_en  (cfg_irq_en),
    .cfg_weights (cfg_weights),
    .cfg_budget  (cfg_budget),
    .job_label   (job_label),
    .job_forget  (job_forget),
    .job_kb      (job_kb),
    .job_ks      (job_ks),
    .job_adapt   (job_adapt),
    .job_irq_en  (job_irq_en),
    .job_weights (job_weights),
    .job_budget  (job_budget),
    .pause_req   (pause_req),
    .paused      (paused),
    .cmd_valid   (cmd_valid),
    .cmd_kind    (cmd_kind),
    .cmd_band    (cmd_band),
    .cmd_done    (cmd_done),
    .steps       (steps),
    .job_steps   (job_steps),
    .blocks      (blocks)
  );

  // ==========================================================================
  // Rotation engine
  // ==========================================================================

  // The stress request synchronizer has no reset. After a core soft reset it
  // still shows a request that stayed high, so that rot re-arms entry only
  // once the bit is seen low. rst_n clears the TAP bit, and the clock flushes
  // this synchronizer while rst_n is held.
  sync2 u_stress_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (stress_request),
    .q     (stress_req)
  );

  rot #(
    .LANES (LANES)
  ) u_rot (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .pause_req  (pause_req),
    .paused     (paused),
    .cmd_valid  (cmd_valid),
    .cmd_kind   (cmd_kind),
    .cmd_band   (cmd_band),
    .cmd_done   (cmd_done),
    .job_label  (job_label),
    .job_forget (job_forget),
    .cfg_budget (cfg_budget),
    .job_budget (job_budget),
    .v_valid    (v_valid),
    .v_col      (v_col),
    .v_row      (v_row),
    .v_lo       (v_lo),
    .v_hi       (v_hi),
    .yi         (yi),
    .d_valid    (d_valid),
    .d_index    (d_index),
    .d_a0       (d_a0),
    .d_a1       (d_a1),
    .stress_req (stress_req),
    .stress     (stress),
    .init_busy  (init_busy),
    .rest       (rest),
    .rotations  (rotations),
    .steps      (steps)
  );

  // ==========================================================================
  // Classifier
  // ==========================================================================

  cls u_cls (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .d_valid     (d_valid),
    .d_index     (d_index),
    .d_a0        (d_a0),
    .d_a1        (d_a1),
    .d_band      (d_band),
    .yi          (yi),
    .yq          (yq),
    .y_store     (y_store),
    .feat_done   (feat_done),
    .decide      (decide),
    .job_weights (job_weights),
    .job_kb      (job_kb),
    .job_ks      (job_ks),
    .job_adapt   (job_adapt),
    .job_irq_en  (job_irq_en),
    .word_valid  (word_valid),
    .word        (word)
  );

  // ==========================================================================
  // Decision port
  // ==========================================================================

  dec_tx u_dec_tx (
    .clk             (clk),
    .core_rst_n      (rst_smp_core_n),
    .test_mode       (test_mode),
    .word_valid      (word_valid),
    .word            (word),
    .smp_clk         (smp_clk),
    .handshake_rst_n (rst_handshake_n),
    .port_rst_n      (rst_dec_n),
    .dec_score       (dec_score),
    .dec_decision    (dec_decision),
    .dec_valid       (dec_valid),
    .dec_irq         (dec_irq)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  ring #(
    .LANES          (LANES),
    .BUDGET_DEFAULT (BUDGET_DEFAULT)
  ) u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (rst_ring_n),
    .ring_din          (ring_din),
    .ring_dout         (ring_dout),
    .core_soft_reset   (core_soft_reset),
    .sample_soft_reset (sample_soft_reset),
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .cfg_label         (cfg_label),
    .cfg_forget        (cfg_forget),
    .cfg_kb            (cfg_kb),
    .cfg_ks            (cfg_ks),
    .cfg_adapt         (cfg_adapt),
    .cfg_irq_en        (cfg_irq_en),
    .cfg_weights       (cfg_weights),
    .cfg_budget        (cfg_budget),
    .init_busy         (init_busy),
    .rest              (rest),
    .stress            (stress),
    .job_busy          (job_busy),
    .overrun           (overrun),
    .fifo_overflow     (fifo_overflow),
    .job_steps         (job_steps),
    .rotations         (rotations),
    .steps             (steps),
    .blocks            (blocks),
    .word_valid        (word_valid),
    .word              (word)
  );

  // ==========================================================================
  // TAP
  // ==========================================================================

  tap u_tap (
    .tck            (tck),
    .rst_n          (rst_tap_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .stress_request (stress_request)
  );

  // Chain ends are connected when the layout stitches the chains
  assign scan_out = 8'd0;

endmodule
