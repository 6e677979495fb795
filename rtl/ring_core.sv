// ============================================================================
// ring_core.sv   core-side snapshot, status bundle and counters
// ============================================================================

module ring_core (
  input  logic              clk,
  input  logic              rst_n,

  // Configuration from the ring
  input  logic [155:0]      config_bundle,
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

  // Status sources
  input  logic              init_busy,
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
  output logic [157:0]      status_bundle,
  output logic              status_request,
  input  logic              status_acknowledge
);

  logic         request_sync;
  logic         acknowledge_sync;
  logic [7:0]   overruns;
  logic [7:0]   overflows;
  logic         overflow_seen;
  logic [9:0]   decision;
  logic         started;
  logic [157:0] status_live;

  // ==========================================================================
  // Configuration snapshot
  // ==========================================================================

  sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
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
    end else if (request_sync != config_acknowledge) begin
      config_acknowledge <= request_sync;
      snapshot_taken <= 1'b1;
      {cfg_irq_en, cfg_adapt, cfg_ks, cfg_kb, cfg_forget, cfg_label, cfg_weights} <= config_bundle;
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
      overruns <= 8'd0;
      overflows <= 8'd0;
      decision <= 10'd0;
    end else begin
      if (overrun && overruns != 8'hFF) begin
        overruns <= overruns + 8'd1;
      end

      if (overflow_seen && overflows != 8'hFF) begin
        overflows <= overflows + 8'd1;
      end

      if (word_valid) begin
        decision <= word;
      end
    end
  end

  // ==========================================================================
  // Status crossing
  // ==========================================================================

  assign status_live = {decision, blocks, steps, rotations, job_steps, overflows, overruns,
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
  always_ff @(posedge clk or negedge rst_n) begin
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
