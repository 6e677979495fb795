// ============================================================================
// ring_core.sv   core-side snapshot, status bundle and counters
// ============================================================================

module ring_core #(
  parameter int BUDGET_DEFAULT = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,

  // Configuration from the ring
  input  logic [163:0]      config_bundle,
  input  logic              config_request,
  output logic              config_acknowledge,
  output logic              snapshot_taken,

  // Core snapshot
  output logic [1:0]        cfg_label,
  output logic [15:0]       cfg_forget,
  output logic [3:0]        cfg_kb,
  output logic [3:0]        cfg_ks,
  output logic              cfg_adapt,
  output logic              cfg_irq_en,
  output logic [15:0][7:0]  cfg_weights,
  output logic [7:0]        cfg_budget,

  // Status sources
  input  logic              init_busy,
  input  logic              rest,
  input  logic              stress,
  input  logic              job_busy,
  input  logic              overrun,
  input  logic              fifo_overflow,
  input  logic [31:0]       job_steps,
  input  logic [31:0]       rotations,
  input  logic [31:0]       steps,
  input  logic [31:0]       blocks,
  input  logic              word_valid,
  input  logic [9:0]        word,

  // Status to the ring
  output logic [166:0]      status_bundle,
  output logic              status_request,
  input  logic              status_acknowledge
);

  logic         request_sync;
  logic         acknowledge_sync;
  logic [7:0]   overruns;
  logic [7:0]   overflows;
  logic         overflow_seen;
  logic [7:0]   rests;
  logic         rest_seen;
  logic [9:0]   decision;
  logic         started;
  logic [166:0] status_live;
  logic         snapshot_en;
  logic         status_en;
  logic         gclk_snapshot;
  logic         gclk_status;

  // ==========================================================================
  // Configuration snapshot
  // ==========================================================================

  sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (request_sync)
  );

  // Gates in front of registers with an asynchronous reset are also open
  // during the reset, because a simulator whose reset is low from the start
  // sees no falling edge and takes the reset only at a clock edge. The
  // registers keep their own load conditions for every other cycle.
  assign snapshot_en = !rst_n || request_sync != config_acknowledge;

  clock_gate u_gate_snapshot (
    .clk     (clk),
    .en      (snapshot_en),
    .test_en (scan_en),
    .gclk    (gclk_snapshot)
  );

  always_ff @(posedge gclk_snapshot or negedge rst_n) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      snapshot_taken <= 1'b0;
      cfg_irq_en <= 1'b1;
      cfg_adapt <= 1'b1;
      cfg_ks <= 4'd8;
      cfg_kb <= 4'd4;
      cfg_forget <= 16'h0800;
      cfg_label <= 2'd3;
      cfg_weights <= '0;
      cfg_budget <= 8'(BUDGET_DEFAULT);
    end else if (request_sync != config_acknowledge) begin
      config_acknowledge <= request_sync;
      snapshot_taken <= 1'b1;
      {cfg_budget, cfg_irq_en, cfg_adapt, cfg_ks, cfg_kb, cfg_forget, cfg_label, cfg_weights} <= config_bundle;
    end
  end

  // ==========================================================================
  // Status counters
  // ==========================================================================

  // The overflow pulse comes from the sample reset unit, which a sample soft
  // reset clears alone. It is registered once before the count so that such
  // a reset cannot upset the counter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= fifo_overflow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_seen <= 1'b0;
    end else begin
      rest_seen <= rest;
    end
  end

  // Each count and the decision word take the clock only when they load
  logic overruns_en;
  logic overflows_en;
  logic rests_en;
  logic decision_en;
  logic gclk_overruns;
  logic gclk_overflows;
  logic gclk_rests;
  logic gclk_decision;

  assign overruns_en = !rst_n || (overrun && overruns != 8'hFF);
  assign overflows_en = !rst_n || (overflow_seen && overflows != 8'hFF);
  assign rests_en = !rst_n || (rest && !rest_seen && rests != 8'hFF);
  assign decision_en = !rst_n || word_valid;

  clock_gate u_gate_overruns (
    .clk     (clk),
    .en      (overruns_en),
    .test_en (test_mode),
    .gclk    (gclk_overruns)
  );

  clock_gate u_gate_overflows (
    .clk     (clk),
    .en      (overflows_en),
    .test_en (test_mode),
    .gclk    (gclk_overflows)
  );

  clock_gate u_gate_rests (
    .clk     (clk),
    .en      (rests_en),
    .test_en (test_mode),
    .gclk    (gclk_rests)
  );

  clock_gate u_gate_decision (
    .clk     (clk),
    .en      (decision_en),
    .test_en (test_mode),
    .gclk    (gclk_decision)
  );

  always_ff @(posedge gclk_overruns or negedge rst_n) begin
    if (!rst_n) begin
      overruns <= 8'd0;
    end else if (overrun && overruns != 8'hFF) begin
      overruns <= overruns + 8'd1;
    end
  end

  always_ff @(posedge gclk_overflows or negedge rst_n) begin
    if (!rst_n) begin
      overflows <= 8'd0;
    end else if (overflow_seen && overflows != 8'hFF) begin
      overflows <= overflows + 8'd1;
    end
  end

  always_ff @(posedge gclk_rests or negedge rst_n) begin
    if (!rst_n) begin
      rests <= 8'd0;
    end else if (rest && !rest_seen && rests != 8'hFF) begin
      rests <= rests + 8'd1;
    end
  end

  always_ff @(posedge gclk_decision or negedge rst_n) begin
    if (!rst_n) begin
      decision <= 10'd0;
    end else if (word_valid) begin
      decision <= word;
    end
  end

  // ==========================================================================
  // Status crossing
  // ==========================================================================

  assign status_live = {rests, rest, decision, blocks, steps, rotations, job_steps, overflows, overruns,
                        snapshot_taken, job_busy, stress, init_busy};

  sync2 u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (acknowledge_sync)
  );

  // The sender starts once the first snapshot after reset is in, which is
  // later than its acknowledge synchronizer settles. The ring takes nothing
  // before that, so it may find the toggles apart and take the first bundle
  // at once, which therefore already holds live values.
  assign status_en = !rst_n || (started ? acknowledge_sync == status_request : snapshot_taken);

  clock_gate u_gate_status (
    .clk     (clk),
    .en      (status_en),
    .test_en (scan_en),
    .gclk    (gclk_status)
  );

  always_ff @(posedge gclk_status or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      status_request <= 1'b0;
      status_bundle <= '0;
    end else if (!started) begin
      if (snapshot_taken) begin
        started <= 1'b1;
        status_bundle <= status_live;
      end
    end else if (acknowledge_sync == status_request) begin
      status_request <= !status_request;
      status_bundle <= status_live;
    end
  end

endmodule
