// ============================================================================
// smp_source.sv   sample port byte driver
// ============================================================================

`timescale 1ns/1ps

module smp_source (
  input  logic       smp_clk,
  output logic       smp_frame,
  output logic [7:0] smp_data
);

  longint edge_count;

  initial begin
    smp_frame = 1'b0;
    smp_data = 8'h00;
    edge_count = 0;
  end

  always @(posedge smp_clk)
    edge_count <= edge_count + 1;

  // Called on the falling edge, so the byte is sampled at the next rising
  // edge, half a period later
  function automatic void drive(input bit frame_start, input bit [7:0] data);
    smp_frame = frame_start;
    smp_data = data;
  endfunction

endmodule
