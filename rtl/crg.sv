// ============================================================================
// crg.sv   clock multiplexers and reset synchronizers
// ============================================================================

module crg (
  input  logic clk,
  input  logic smp_clk,
  input  logic ring_clk,
  input  logic tck,
  input  logic rst_n,
  input  logic trst_n,
  input  logic test_mode,
  input  logic smp_frame,
  input  logic core_soft_reset,
  input  logic sample_soft_reset,
  output logic smp_clk_root,
  output logic ring_clk_root,
  output logic scan_en,
  output logic rst_core_n,
  output logic rst_smp_core_n,
  output logic rst_smp_n,
  output logic rst_dec_n,
  output logic rst_handshake_n,
  output logic rst_ring_n,
  output logic rst_tap_n
);

  logic core_assert_n;
  logic sample_assert_n;
  logic tap_assert_n;
  logic core_sync_n;
  logic smp_core_sync_n;
  logic smp_sync_n;
  logic dec_sync_n;
  logic handshake_sync_n;
  logic ring_sync_n;

  // ==========================================================================
  // Clock multiplexers
  // ==========================================================================

  clock_mux u_smp_clk_mux (
    .clk_func (smp_clk),
    .clk_test (clk),
    .sel_test (test_mode),
    .clk_out  (smp_clk_root)
  );

  clock_mux u_ring_clk_mux (
    .clk_func (ring_clk),
    .clk_test (clk),
    .sel_test (test_mode),
    .clk_out  (ring_clk_root)
  );

  assign scan_en = smp_frame & test_mode;

  // ==========================================================================
  // Reset sources
  // ==========================================================================

  // The soft resets are ring flops and would hold scanned flops in reset
  // during shift, so test mode masks them.
  assign core_assert_n = rst_n & ~(core_soft_reset & ~test_mode);
  assign sample_assert_n = core_assert_n & ~(sample_soft_reset & ~test_mode);
  assign tap_assert_n = rst_n & trst_n;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (core_assert_n),
    .rst_out_n (core_sync_n)
  );

  // Both ends of the sample reset unit share one source, so a reset of either
  // domain asserts both at once and each end releases on its own clock.
  reset_sync u_smp_core_reset (
    .clk       (clk),
    .rst_in_n  (sample_assert_n),
    .rst_out_n (smp_core_sync_n)
  );

  reset_sync u_smp_reset (
    .clk       (smp_clk_root),
    .rst_in_n  (sample_assert_n),
    .rst_out_n (smp_sync_n)
  );

  // The port end of the decision handshake takes its own copy of the sample
  // unit reset as a synchronous clear, and the port outputs hold their word
  // through soft resets.
  reset_sync u_handshake_reset (
    .clk       (smp_clk_root),
    .rst_in_n  (sample_assert_n),
    .rst_out_n (handshake_sync_n)
  );

  reset_sync u_dec_reset (
    .clk       (smp_clk_root),
    .rst_in_n  (rst_n),
    .rst_out_n (dec_sync_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk_root),
    .rst_in_n  (rst_n),
    .rst_out_n (ring_sync_n)
  );

  reset_sync u_tap_reset (
    .clk       (tck),
    .rst_in_n  (tap_assert_n),
    .rst_out_n (rst_tap_n)
  );

  // ==========================================================================
  // Test-mode bypass
  // ==========================================================================

  // Scanned flops take the reset pad directly in test mode.
  reset_mux u_core_reset_mux (
    .rst_func_n (core_sync_n),
    .rst_test_n (rst_n),
    .sel_test   (test_mode),
    .rst_out_n  (rst_core_n)
  );

  reset_mux u_smp_core_reset_mux (
    .rst_func_n (smp_core_sync_n),
    .rst_test_n (rst_n),
    .sel_test   (test_mode),
    .rst_out_n  (rst_smp_core_n)
  );

  reset_mux u_smp_reset_mux (
    .rst_func_n (smp_sync_n),
    .rst_test_n (rst_n),
    .sel_test   (test_mode),
    .rst_out_n  (rst_smp_n)
  );

  reset_mux u_dec_reset_mux (
    .rst_func_n (dec_sync_n),
    .rst_test_n (rst_n),
    .sel_test   (test_mode),
    .rst_out_n  (rst_dec_n)
  );

  reset_mux u_handshake_reset_mux (
    .rst_func_n (handshake_sync_n),
    .rst_test_n (rst_n),
    .sel_test   (test_mode),
    .rst_out_n  (rst_handshake_n)
  );

  reset_mux u_ring_reset_mux (
    .rst_func_n (ring_sync_n),
    .rst_test_n (rst_n),
    .sel_test   (test_mode),
    .rst_out_n  (rst_ring_n)
  );

endmodule
