// ============================================================================
// ring.sv   register ring with its clock crossings
// ============================================================================

module ring #(
  parameter int LANES          = 3,
  parameter int BUDGET_DEFAULT = 2
) (
  // Ring domain
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              ring_din,
  output logic              ring_dout,
  output logic              core_soft_reset,
  output logic              sample_soft_reset,

  // Core domain
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  output logic [1:0]        cfg_label,
  output logic [15:0]       cfg_forget,
  output logic [3:0]        cfg_kb,
  output logic [3:0]        cfg_ks,
  output logic              cfg_adapt,
  output logic              cfg_irq_en,
  output logic [15:0][7:0]  cfg_weights,
  output logic [7:0]        cfg_budget,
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
  input  logic [9:0]        word
);

  logic [7:0]   read_address;
  logic [31:0]  read_data;
  logic         write_strobe;
  logic [7:0]   write_address;
  logic [31:0]  write_data;
  logic [163:0] config_bundle;
  logic         config_request;
  logic         config_acknowledge;
  logic         snapshot_taken;
  logic [166:0] status_bundle;
  logic         status_request;
  logic         status_acknowledge;

  ring_frame u_frame (
    .ring_clk      (ring_clk),
    .rst_n         (ring_rst_n),
    .test_mode     (test_mode),
    .ring_din      (ring_din),
    .ring_dout     (ring_dout),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_strobe  (write_strobe),
    .write_address (write_address),
    .write_data    (write_data)
  );

  ring_regs #(
    .LANES          (LANES),
    .BUDGET_DEFAULT (BUDGET_DEFAULT)
  ) u_regs (
    .ring_clk           (ring_clk),
    .rst_n              (ring_rst_n),
    .test_mode          (test_mode),
    .read_address       (read_address),
    .read_data          (read_data),
    .write_strobe       (write_strobe),
    .write_address      (write_address),
    .write_data         (write_data),
    .core_soft_reset    (core_soft_reset),
    .sample_soft_reset  (sample_soft_reset),
    .config_bundle      (config_bundle),
    .config_request     (config_request),
    .config_acknowledge (config_acknowledge),
    .snapshot_taken     (snapshot_taken),
    .status_bundle      (status_bundle),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge)
  );

  ring_core #(
    .BUDGET_DEFAULT (BUDGET_DEFAULT)
  ) u_core (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .config_bundle      (config_bundle),
    .config_request     (config_request),
    .config_acknowledge (config_acknowledge),
    .snapshot_taken     (snapshot_taken),
    .cfg_label          (cfg_label),
    .cfg_forget         (cfg_forget),
    .cfg_kb             (cfg_kb),
    .cfg_ks             (cfg_ks),
    .cfg_adapt          (cfg_adapt),
    .cfg_irq_en         (cfg_irq_en),
    .cfg_weights        (cfg_weights),
    .cfg_budget         (cfg_budget),
    .init_busy          (init_busy),
    .rest               (rest),
    .stress             (stress),
    .job_busy           (job_busy),
    .overrun            (overrun),
    .fifo_overflow      (fifo_overflow),
    .job_steps          (job_steps),
    .rotations          (rotations),
    .steps              (steps),
    .blocks             (blocks),
    .word_valid         (word_valid),
    .word               (word),
    .status_bundle      (status_bundle),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge)
  );

endmodule
