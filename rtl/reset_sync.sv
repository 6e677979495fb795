// ============================================================================
// reset_sync.sv   reset synchronizer on kit flops
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta;

  // Assert asynchronously, release after two edges
  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_in_n),
    .Q       (meta)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .D       (meta),
    .RESET_B (rst_in_n),
    .Q       (rst_out_n)
  );

endmodule
