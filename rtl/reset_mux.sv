// ============================================================================
// reset_mux.sv   static reset multiplexer for test mode
// ============================================================================

module reset_mux (
  input  logic rst_func_n,
  input  logic rst_test_n,
  input  logic sel_test,
  output logic rst_out_n
);

  // A kit cell keeps the select where case analysis can hold it, so that in
  // functional mode the reset pad reaches no flop past the synchronizers.
  sg13g2_mux2_2 u_mux (
    .A0 (rst_func_n),
    .A1 (rst_test_n),
    .S  (sel_test),
    .X  (rst_out_n)
  );

endmodule
