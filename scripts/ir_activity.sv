// ============================================================================
// ir_activity.sv   net activity dump of the chip over a window
// ============================================================================

`timescale 1ns/1ps

module ir_activity;

  real   from_ns;
  real   to_ns;
  string dump_file;

  // Only the nets of the netlist level are dumped, not the insides of the
  // cell models. The dump closes 1 ns after the window, so that the unknown
  // values written when it closes lie outside the window that is read.
  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns) ||
        !$value$plusargs("activity_to_ns=%f", to_ns) ||
        !$value$plusargs("activity_vcd=%s", dump_file))
      $fatal(1, "ir_activity: +activity_from_ns, +activity_to_ns and +activity_vcd are needed");
    $dumpfile(dump_file);
    #(from_ns);
    $dumpvars(1, jackdaw_tb.dut);
    #(to_ns - from_ns + 1.0);
    $dumpoff;
  end

endmodule
