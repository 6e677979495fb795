// ============================================================================
// smp_fifo.sv   16-entry asynchronous sample FIFO with Gray pointers
// ============================================================================

module smp_fifo (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        test_mode,
  input  logic        write_valid,
  input  logic [20:0] write_data,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        fifo_valid,
  output logic [20:0] fifo_data,
  input  logic        fifo_ready,
  output logic        fifo_overflow
);

  // Write side

  logic [4:0]  write_bin;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_sync;
  logic        fifo_full;
  logic        push;
  logic        drop_toggle;
  logic [20:0] entry [16];
  logic        entry_en;
  logic        gclk_entry;

  assign fifo_full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign push = write_valid && !fifo_full;

  // Open during reset too, because a simulator whose reset is low from the
  // start takes the pointers' reset only at a clock edge.
  assign entry_en = !smp_rst_n || push;

  clock_gate u_gate_entry (
    .clk     (smp_clk),
    .en      (entry_en),
    .test_en (test_mode),
    .gclk    (gclk_entry)
  );

  always_ff @(posedge gclk_entry or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_bin <= 5'd0;
      write_gray <= 5'd0;
    end else if (push) begin
      write_bin <= write_bin + 5'd1;
      write_gray <= (write_bin + 5'd1) ^ ((write_bin + 5'd1) >> 1);
    end
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      drop_toggle <= 1'b0;
    end else if (write_valid && !push) begin
      drop_toggle <= !drop_toggle;
    end
  end

  always_ff @(posedge gclk_entry) begin
    if (push) begin
      entry[write_bin[3:0]] <= write_data;
    end
  end

  // Pointer synchronizers

  logic [4:0] read_bin;
  logic [4:0] read_gray;
  logic [4:0] write_gray_sync;
  logic       drop_sync;

  for (genvar i = 0; i < 5; i++) begin : g_sync
    sync2 u_read_sync (
      .clk   (smp_clk),
      .rst_n (smp_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );

    sync2 u_write_sync (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  sync2 u_drop_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (drop_toggle),
    .q     (drop_sync)
  );

  // Read side

  logic pop;
  logic drop_seen;

  assign fifo_valid = read_gray != write_gray_sync;
  assign fifo_data = entry[read_bin[3:0]];
  assign pop = fifo_valid && fifo_ready;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin <= 5'd0;
      read_gray <= 5'd0;
    end else if (pop) begin
      read_bin <= read_bin + 5'd1;
      read_gray <= (read_bin + 5'd1) ^ ((read_bin + 5'd1) >> 1);
    end
  end

  // Overflow pulse in the core domain

  // Every dropped sample flips the toggle, and each change seen here gives
  // one pulse. Drops are at least two sample clocks apart, so none is lost.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_seen <= 1'b0;
      fifo_overflow <= 1'b0;
    end else begin
      drop_seen <= drop_sync;
      fifo_overflow <= drop_sync != drop_seen;
    end
  end

endmodule
