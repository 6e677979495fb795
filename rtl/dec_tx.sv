// ============================================================================
// dec_tx.sv   decision word handshake and port registers
// ============================================================================

module dec_tx (
  // Core end
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic       word_valid,
  input  logic [9:0] word,

  // Port end
  input  logic       smp_clk,
  input  logic       handshake_rst_n,
  input  logic       port_rst_n,
  output logic [7:0] dec_score,
  output logic       dec_decision,
  output logic       dec_valid,
  output logic       dec_irq
);

  logic [9:0] word_hold;
  logic       request;
  logic       request_sync;
  logic       acknowledge;
  logic       acknowledge_sync;
  logic       unit_ready;
  logic       take;

  // ==========================================================================
  // Core end
  // ==========================================================================

  // A word is taken only when both handshake lines read low.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else if (request) begin
      request <= !acknowledge_sync;
    end else begin
      request <= word_valid && !acknowledge_sync;
    end
  end

  // The held word needs no reset, because the request guards it.
  logic word_en;
  logic gclk_word;

  assign word_en = word_valid && !request && !acknowledge_sync;

  clock_gate u_gate_word (
    .clk     (clk),
    .en      (word_en),
    .test_en (test_mode),
    .gclk    (gclk_word)
  );

  always_ff @(posedge gclk_word) begin
    if (word_valid && !request && !acknowledge_sync) begin
      word_hold <= word;
    end
  end

  sync2 u_acknowledge_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ==========================================================================
  // Port end
  // ==========================================================================

  // Only rst_n clears the port end at once. The sample unit reset is sampled
  // here and clears the handshake at the next edge, so that a soft reset
  // never changes the load of the output registers between edges.
  always_ff @(posedge smp_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      unit_ready <= 1'b0;
    end else begin
      unit_ready <= handshake_rst_n;
    end
  end

  sync2 u_request_sync (
    .clk   (smp_clk),
    .rst_n (port_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign take = unit_ready && request_sync && !acknowledge;

  always_ff @(posedge smp_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= unit_ready && request_sync;
    end
  end

  // The outputs keep the last word through soft resets.
  always_ff @(posedge smp_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      dec_valid <= 1'b0;
      dec_score <= 8'd0;
      dec_decision <= 1'b0;
      dec_irq <= 1'b0;
    end else begin
      dec_valid <= take;

      if (take) begin
        dec_score <= word_hold[7:0];
        dec_decision <= word_hold[8];
        dec_irq <= word_hold[9];
      end
    end
  end

endmodule
