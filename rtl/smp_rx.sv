// ============================================================================
// smp_rx.sv   sample port byte capture and sample assembly
// ============================================================================

module smp_rx (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        test_mode,
  input  logic        smp_frame,
  input  logic [7:0]  smp_data,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        fifo_valid,
  output logic [20:0] fifo_data,
  input  logic        fifo_ready,
  output logic        fifo_overflow
);

  // Port input registers

  logic       frame_in;
  logic [7:0] data_in;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      frame_in <= 1'b0;
    end else begin
      frame_in <= smp_frame;
    end
  end

  always_ff @(posedge smp_clk) begin
    data_in <= smp_data;
  end

  // Byte position and sample assembly

  // The position counts the next byte of the frame, and 64 means idle. It
  // leaves reset idle, so input is dropped until the next frame start.
  logic [6:0] byte_count;
  logic [7:0] high_byte;
  logic       frame_idle;
  logic       sample_done;
  logic       position_en;
  logic       gclk_position;

  assign frame_idle = byte_count[6];
  assign sample_done = !frame_in && !frame_idle && byte_count[0];

  assign position_en = !smp_rst_n || frame_in || !frame_idle;

  clock_gate u_gate_position (
    .clk     (smp_clk),
    .en      (position_en),
    .test_en (test_mode),
    .gclk    (gclk_position)
  );

  always_ff @(posedge gclk_position or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      byte_count <= 7'd64;
    end else if (frame_in) begin
      byte_count <= 7'd1;
    end else if (!frame_idle) begin
      byte_count <= byte_count + 7'd1;
    end
  end

  always_ff @(posedge smp_clk) begin
    if (frame_in || !byte_count[0]) begin
      high_byte <= data_in;
    end
  end

  // FIFO

  smp_fifo u_fifo (
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .test_mode     (test_mode),
    .write_valid   (sample_done),
    .write_data    ({byte_count[5:1], high_byte, data_in}),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_ready    (fifo_ready),
    .fifo_overflow (fifo_overflow)
  );

endmodule
