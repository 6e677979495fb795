// ============================================================================
// jackdaw.sv   chip top with pad ring
// ============================================================================

module jackdaw (
  input  wire       smp_clk,
  input  wire       smp_frame,
  input  wire [7:0] smp_data,
  output wire [7:0] dec_score,
  output wire       dec_decision,
  output wire       dec_valid,
  output wire       dec_irq,
  input  wire       ring_clk,
  input  wire       ring_din,
  output wire       ring_dout,
  input  wire       tck,
  input  wire       tms,
  input  wire       tdi,
  output wire       tdo,
  input  wire       trst_n,
  input  wire       test_mode,
  input  wire       clk,
  input  wire       rst_n
);

  wire       smp_clk_in;
  wire       smp_frame_in;
  wire [7:0] smp_data_in;
  wire [7:0] dec_score_out;
  wire       dec_decision_out;
  wire       dec_valid_out;
  wire       dec_irq_out;
  wire       ring_clk_in;
  wire       ring_din_in;
  wire       ring_dout_out;
  wire       tck_in;
  wire       tms_in;
  wire       tdi_in;
  wire       tdo_out;
  wire       trst_n_in;
  wire       test_mode_in;
  wire       clk_in;
  wire       rst_n_in;

  wire       smp_clk_root;
  wire       ring_clk_root;
  wire       scan_en;
  wire       rst_core_n;
  wire       rst_smp_core_n;
  wire       rst_smp_n;
  wire       rst_dec_n;
  wire       rst_handshake_n;
  wire       rst_ring_n;
  wire       rst_tap_n;
  wire       core_soft_reset;
  wire       sample_soft_reset;
  wire [7:0] core_score;
  wire [7:0] scan_out;

  // Pad supply pins are left out here because the layout joins them to the
  // rings.

  // ==========================================================================
  // West edge: sample port
  // ==========================================================================

  sg13g2_IOPadIn u_pad_smp_clk (
    .pad   (smp_clk),
    .p2c   (smp_clk_in)
  );

  sg13g2_IOPadIn u_pad_smp_frame (
    .pad   (smp_frame),
    .p2c   (smp_frame_in)
  );

  sg13g2_IOPadIn u_pad_smp_data [7:0] (
    .pad   (smp_data),
    .p2c   (smp_data_in)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_west_vdd0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_west_vss0   ();

  // ==========================================================================
  // East edge: decision port
  // ==========================================================================

  sg13g2_IOPadOut16mA u_pad_dec_score [7:0] (
    .pad   (dec_score),
    .c2p   (dec_score_out)
  );

  sg13g2_IOPadOut16mA u_pad_dec_decision (
    .pad   (dec_decision),
    .c2p   (dec_decision_out)
  );

  sg13g2_IOPadOut16mA u_pad_dec_valid (
    .pad   (dec_valid),
    .c2p   (dec_valid_out)
  );

  sg13g2_IOPadOut16mA u_pad_dec_irq (
    .pad   (dec_irq),
    .c2p   (dec_irq_out)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_east_vdd0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_east_vss0   ();

  // ==========================================================================
  // North edge: ring, TAP and test mode
  // ==========================================================================

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad   (ring_clk),
    .p2c   (ring_clk_in)
  );

  sg13g2_IOPadIn u_pad_ring_din (
    .pad   (ring_din),
    .p2c   (ring_din_in)
  );

  sg13g2_IOPadOut16mA u_pad_ring_dout (
    .pad   (ring_dout),
    .c2p   (ring_dout_out)
  );

  sg13g2_IOPadIn u_pad_tck (
    .pad   (tck),
    .p2c   (tck_in)
  );

  sg13g2_IOPadIn u_pad_tms (
    .pad   (tms),
    .p2c   (tms_in)
  );

  sg13g2_IOPadIn u_pad_tdi (
    .pad   (tdi),
    .p2c   (tdi_in)
  );

  sg13g2_IOPadOut16mA u_pad_tdo (
    .pad   (tdo),
    .c2p   (tdo_out)
  );

  sg13g2_IOPadIn u_pad_trst_n (
    .pad   (trst_n),
    .p2c   (trst_n_in)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad   (test_mode),
    .p2c   (test_mode_in)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_north_vdd0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_north_vss0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_north_vdd1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_north_vss1   ();

  // ==========================================================================
  // South edge: core clock and reset
  // ==========================================================================

  sg13g2_IOPadIn u_pad_clk (
    .pad   (clk),
    .p2c   (clk_in)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad   (rst_n),
    .p2c   (rst_n_in)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_south_vdd0   ();
  (* keep *) sg13g2_IOPadVss   u_pad_south_vss0   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_south_vdd1   ();
  (* keep *) sg13g2_IOPadVss   u_pad_south_vss1   ();


  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  crg u_crg (
    .clk               (clk_in),
    .smp_clk           (smp_clk_in),
    .ring_clk          (ring_clk_in),
    .tck               (tck_in),
    .rst_n             (rst_n_in),
    .trst_n            (trst_n_in),
    .test_mode         (test_mode_in),
    .smp_frame         (smp_frame_in),
    .core_soft_reset   (core_soft_reset),
    .sample_soft_reset (sample_soft_reset),
    .smp_clk_root      (smp_clk_root),
    .ring_clk_root     (ring_clk_root),
    .scan_en           (scan_en),
    .rst_core_n        (rst_core_n),
    .rst_smp_core_n    (rst_smp_core_n),
    .rst_smp_n         (rst_smp_n),
    .rst_dec_n         (rst_dec_n),
    .rst_handshake_n   (rst_handshake_n),
    .rst_ring_n        (rst_ring_n),
    .rst_tap_n         (rst_tap_n)
  );

  // ==========================================================================
  // Core
  // ==========================================================================

  jackdaw_core u_core (
    .clk               (clk_in),
    .smp_clk           (smp_clk_root),
    .ring_clk          (ring_clk_root),
    .tck               (tck_in),
    .rst_core_n        (rst_core_n),
    .rst_smp_core_n    (rst_smp_core_n),
    .rst_smp_n         (rst_smp_n),
    .rst_dec_n         (rst_dec_n),
    .rst_handshake_n   (rst_handshake_n),
    .rst_ring_n        (rst_ring_n),
    .rst_tap_n         (rst_tap_n),
    .core_soft_reset   (core_soft_reset),
    .sample_soft_reset (sample_soft_reset),
    .smp_frame         (smp_frame_in),
    .smp_data          (smp_data_in),
    .dec_score         (core_score),
    .dec_decision      (dec_decision_out),
    .dec_valid         (dec_valid_out),
    .dec_irq           (dec_irq_out),
    .ring_din          (ring_din_in),
    .ring_dout         (ring_dout_out),
    .tms               (tms_in),
    .tdi               (tdi_in),
    .tdo               (tdo_out),
    .scan_en           (scan_en),
    .test_mode         (test_mode_in),
    .scan_in           (smp_data_in),
    .scan_out          (scan_out)
  );

  // Scan outputs share the score pins
  assign dec_score_out = test_mode_in ? scan_out : core_score;

endmodule
