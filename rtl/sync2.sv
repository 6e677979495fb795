// ============================================================================
// sync2.sv   two-stage synchronizer on kit flops
// ============================================================================

module sync2 (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .D       (d),
    .RESET_B (rst_n),
    .Q       (meta)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .D       (meta),
    .RESET_B (rst_n),
    .Q       (q)
  );

endmodule
