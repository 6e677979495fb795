// ============================================================================
// rate_workload.sv   sample stream of the chip's rate, 2 kSa/s
// ============================================================================

`timescale 1ns/1ps

module rate_workload;

  import jackdaw_tb_pkg::*;

  localparam longint SMP_PERIOD_PS  = 80_000;
  localparam longint RING_PERIOD_PS = 100_000;
  localparam longint SMP_PHASE_PS   = 0;
  localparam longint RING_PHASE_PS  = 13_000;
  localparam longint FRAME_EDGES    = 6_250;
  localparam int     FRAME_BYTES    = 64;
  localparam int     BLOCK_FRAMES   = 128;
  localparam int     LABEL_FRAME    = 64;
  localparam int     SEED           = 1;
  localparam int     WEIGHT_KEY     = 11;

  // Sweeps a block, in releases that rest
  localparam bit [7:0] BUDGET_ADDRESS = 8'h05;

  // ==========================================================================
  // Run options
  // ==========================================================================

  real    period_ns;
  longint period_ps;
  longint high_ps;
  longint first_frame_edge;
  int     warmup_blocks;
  real    end_ns;
  longint end_ps;
  int     budget;
  bit     budget_given;
  bit     from_state;
  string  load_file;
  longint load_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    if ($value$plusargs("end_ns=%f", end_ns))
      end_ps = longint'(end_ns * 1000.0);
    else
      end_ps = -1;
    budget_given = $value$plusargs("budget=%d", budget);
    from_state = $value$plusargs("load_state=%s", load_file);
    first_frame_edge = 1_000;
    if (!$value$plusargs("warmup_blocks=%d", warmup_blocks))
      warmup_blocks = 0;
    $display("rate_workload: core clock period %0d ps, a frame every %0d ns after %0d blocks back to back",
             period_ps, FRAME_EDGES * SMP_PERIOD_PS / 1000, warmup_blocks);
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every edge lies on a fixed grid of absolute times, so that a run that
  // starts from a saved state sees the same edges as the run that saved it.
  // Before that state is loaded the clocks stay low.
  logic clk = 1'b0;
  logic smp_clk = 1'b0;
  logic ring_clk = 1'b0;
  bit   clocks_on;

  function automatic bit core_level(longint t);
    return (t % period_ps) >= high_ps;
  endfunction

  function automatic bit smp_level(longint t);
    return ((t + SMP_PERIOD_PS - SMP_PHASE_PS) % SMP_PERIOD_PS) >= SMP_PERIOD_PS / 2;
  endfunction

  function automatic bit ring_level(longint t);
    return ((t + RING_PERIOD_PS - RING_PHASE_PS) % RING_PERIOD_PS) >= RING_PERIOD_PS / 2;
  endfunction

  // Rising edge number k of smp_clk, counted from 0
  function automatic longint smp_rise_ps(longint k);
    return SMP_PHASE_PS + SMP_PERIOD_PS / 2 + k * SMP_PERIOD_PS;
  endfunction

  // A quiet time has every clock low, with no edge within 1 ns either side
  function automatic bit quiet(longint t);
    for (longint d = -1000; d <= 1000; d += 500) begin
      if (core_level(t + d) || smp_level(t + d) || ring_level(t + d))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until_ps(longint t);
    longint now;
    now = now_ps();
    if (t > now)
      #((t - now) / 1000.0);
  endtask

  initial begin : core_clock
    longint next;
    wait (clocks_on);
    next = (now_ps() / period_ps) * period_ps;
    forever begin
      next = next + high_ps;
      wait_until_ps(next);
      clk = 1'b1;
      next = next + (period_ps - high_ps);
      wait_until_ps(next);
      clk = 1'b0;
    end
  end

  initial begin : sample_clock
    longint k;
    wait (clocks_on);
    k = 0;
    while (smp_rise_ps(k) < now_ps())
      k++;
    forever begin
      wait_until_ps(smp_rise_ps(k));
      smp_clk = 1'b1;
      wait_until_ps(smp_rise_ps(k) + SMP_PERIOD_PS / 2);
      smp_clk = 1'b0;
      k++;
    end
  end

  initial begin : ring_clock
    longint rise;
    wait (clocks_on);
    rise = RING_PHASE_PS + RING_PERIOD_PS / 2;
    while (rise < now_ps())
      rise += RING_PERIOD_PS;
    forever begin
      wait_until_ps(rise);
      ring_clk = 1'b1;
      wait_until_ps(rise + RING_PERIOD_PS / 2);
      ring_clk = 1'b0;
      rise += RING_PERIOD_PS;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  // The TAP leaves reset for a few clock edges after rst_n and is then held
  // in reset with its clock still, as in the field. Its registers see the
  // edge of their reset only in this order.
  logic       rst_n = 1'b0;
  logic       trst_n = 1'b1;
  logic       tck = 1'b0;
  logic       smp_frame = 1'b0;
  logic [7:0] smp_data = 8'h00;
  logic       ring_din = 1'b0;
  wire  [7:0] dec_score;
  wire        dec_decision;
  wire        dec_valid;
  wire        dec_irq;
  wire        ring_dout;
  wire        tdo;

  jackdaw dut (
    .smp_clk      (smp_clk),
    .smp_frame    (smp_frame),
    .smp_data     (smp_data),
    .dec_score    (dec_score),
    .dec_decision (dec_decision),
    .dec_valid    (dec_valid),
    .dec_irq      (dec_irq),
    .ring_clk     (ring_clk),
    .ring_din     (ring_din),
    .ring_dout    (ring_dout),
    .tck          (tck),
    .tms          (1'b0),
    .tdi          (1'b0),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .test_mode    (1'b0),
    .clk          (clk),
    .rst_n        (rst_n)
  );

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  // The first warmup_blocks blocks come back to back, as in the bench's
  // sustained run, so that the class matrices approach the level that their
  // forgetting rate holds them at. Later frames come one every FRAME_EDGES
  // edges. Frames hold the bench's two class stimuli, which alternate by
  // block, and bytes between frames are the bench's idle bytes.
  stimulus_t stimulus [2];

  initial begin
    for (int c = 0; c < 2; c++) begin
      stimulus[c] = quiet_stimulus(SEED * 7 + c);
      stimulus[c].phase_per_block = 1'b1;
      stimulus[c].noise = 1200;
      for (int ch = 0; ch < 32; ch++) begin
        int unsigned h;
        h = hash3(SEED, c, ch);
        if (c == 0) begin
          stimulus[c].tone_amp[ch][1] = (ch < 16) ? 3000 + int'(h % 3000) : 400;
          stimulus[c].tone_amp[ch][0] = 1500 + int'((h >> 12) % 1000);
          stimulus[c].tone_amp[ch][3] = 300;
        end else begin
          stimulus[c].tone_amp[ch][3] = (ch >= 16) ? 3000 + int'(h % 3000) : 400;
          stimulus[c].tone_amp[ch][2] = 1500 + int'((h >> 12) % 1000);
          stimulus[c].tone_amp[ch][1] = 300;
        end
      end
    end
  end

  function automatic longint frame_edge(longint frame);
    longint fast;
    fast = longint'(warmup_blocks) * BLOCK_FRAMES;
    if (frame < fast)
      return first_frame_edge + frame * FRAME_BYTES;
    return first_frame_edge + fast * FRAME_BYTES + (frame - fast) * FRAME_EDGES;
  endfunction

  function automatic bit [7:0] sample_byte(longint edge_index, output bit start);
    longint offset;
    longint fast;
    longint frame;
    int     position;
    shortint word;
    start = 1'b0;
    offset = edge_index - first_frame_edge;
    fast = longint'(warmup_blocks) * BLOCK_FRAMES;
    if (offset < 0)
      return 8'h00;
    if (offset < fast * FRAME_BYTES) begin
      frame = offset / FRAME_BYTES;
      position = int'(offset % FRAME_BYTES);
    end else begin
      offset = offset - fast * FRAME_BYTES;
      frame = fast + offset / FRAME_EDGES;
      position = int'(offset % FRAME_EDGES);
    end
    if (position >= FRAME_BYTES)
      return hash3(SEED, 32'hD1E, edge_index[31:0]) & 8'hFF;
    start = position == 0;
    word = stimulus_sample(stimulus[(frame / BLOCK_FRAMES) % 2], frame[31:0], position / 2);
    return position % 2 ? word[7:0] : word[15:8];
  endfunction

  // Each byte is driven half a period ahead of the edge that samples it
  initial begin : stream
    longint k;
    bit     start;
    wait (clocks_on);
    k = 0;
    while (smp_rise_ps(k) <= now_ps())
      k++;
    forever begin
      wait_until_ps(smp_rise_ps(k) - SMP_PERIOD_PS / 2);
      smp_data = sample_byte(k, start);
      smp_frame = start;
      k++;
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    bit [47:0] frame;
    frame = {1'b1, 4'd0, 1'b1, 2'b00, address, data};
    for (int i = 47; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_din = frame[i];
    end
    @(negedge ring_clk);
    ring_din = 1'b0;
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic configure();
    int w [16];
    for (int k = 0; k < 16; k++)
      w[k] = spread(hash3(SEED, WEIGHT_KEY, k), 12);
    for (int r = 0; r < 4; r++)
      ring_write(REG_WEIGHT0 + r, pack_weights(w[4 * r], w[4 * r + 1], w[4 * r + 2], w[4 * r + 3]));
    ring_write(REG_SCORE, 32'h0000_0505);
    ring_write(REG_FORGET, 32'h0000_1000);
    ring_write(REG_LABEL, 32'h0);
    if (budget_given)
      ring_write(BUDGET_ADDRESS, budget);
  endtask

  // The label follows the stimulus class, written mid-block as the bench
  // does, so that every job updates the class whose tones the block held
  longint ring_from;

  initial begin : labels
    wait (clocks_on && !from_state);
    for (longint f = BLOCK_FRAMES + LABEL_FRAME; ; f += BLOCK_FRAMES) begin
      wait_until_ps(smp_rise_ps(frame_edge(f)) + 10_000_000);
      ring_from = now_ps();
      ring_write(REG_LABEL, (f / BLOCK_FRAMES) % 2);
      $display("RATE ring %0.1f %0.1f", ring_from / 1000.0, now_ps() / 1000.0);
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  rate_state state ();

  initial begin : run
    if (from_state) begin
      rst_n = 1'b1;
      trst_n = 1'b0;
      state.load(load_file, load_ps);
      if (!quiet(load_ps))
        $fatal(1, "rate_workload: state of %s saved at %0d ps, not a quiet time", load_file, load_ps);
      wait_until_ps(load_ps);
      clocks_on = 1'b1;
      $display("rate_workload: state of %s loaded at %0.3f ns", load_file, load_ps / 1000.0);
    end else begin
      clocks_on = 1'b1;
      #1000.0;
      rst_n = 1'b1;
      repeat (4) begin
        #50.0 tck = 1'b1;
        #50.0 tck = 1'b0;
      end
      trst_n = 1'b0;
      #2000.0;
      configure();
      if (now_ps() > smp_rise_ps(first_frame_edge) - 10_000_000)
        $fatal(1, "rate_workload: configuration ends after the first frame");
    end
  end

  // ==========================================================================
  // Activity dump and the end
  // ==========================================================================

  // The dump closes 1 ns after the window, so that the unknown values written
  // when it closes lie outside the window that is read
  real   dump_from_ns;
  real   dump_to_ns;
  string dump_file;

  initial begin : dump
    if ($value$plusargs("activity_vcd=%s", dump_file)) begin
      if (!$value$plusargs("activity_from_ns=%f", dump_from_ns) ||
          !$value$plusargs("activity_to_ns=%f", dump_to_ns))
        $fatal(1, "rate_workload: +activity_from_ns and +activity_to_ns are needed with +activity_vcd");
      $dumpfile(dump_file);
      #(dump_from_ns);
      $dumpvars(1, rate_workload.dut);
      #(dump_to_ns - dump_from_ns + 1.0);
      $dumpoff;
    end
  end

  // A run from a saved state ends by saving its own state at the quiet time
  // after the end, for comparison with the run that saved the first one
  string end_file;

  initial begin : finish
    longint t;
    wait (clocks_on && end_ps >= 0);
    t = end_ps;
    if ($value$plusargs("end_state=%s", end_file)) begin
      while (!quiet(t))
        t += 500;
      wait_until_ps(t);
      state.save(end_file, t);
    end else begin
      wait_until_ps(t);
    end
    $display("rate_workload: end at %0.3f ns", now_ps() / 1000.0);
    $finish;
  end

endmodule
