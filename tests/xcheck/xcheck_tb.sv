// ============================================================================
// xcheck_tb.sv   unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CLK_PERIOD  = 8.695;
  localparam realtime SMP_PERIOD  = 80.0;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime TCK_PERIOD  = 100.0;

  // Minimum reset lengths of the specification
  localparam realtime RST_N_LENGTH  = 300.0;
  localparam realtime TRST_N_LENGTH = 100.0;

  // Time on an unknown state before reset
  localparam realtime PRE_RESET = 200.0;

  // The core needs 2 edges for its reset synchronizer, 512 cycles for the
  // init pass and at most 2 us (230 cycles) for the fresh snapshot that it
  // then asks the ring for, 744 in all, so it gets 1,024. Every slower clock
  // gets 64 cycles, a whole sample frame, or a ring frame with the 16-stage
  // ring line behind it.
  localparam int CORE_SETTLE  = 1024;
  localparam int SLOW_SETTLE  = 64;
  localparam int WATCH_CYCLES = 1024;

  logic       clk;
  logic       smp_clk;
  logic       ring_clk;
  logic       tck;
  logic       rst_n;
  logic       trst_n;
  logic       test_mode;
  logic       smp_frame;
  logic [7:0] smp_data;
  logic       ring_din;
  logic       tms;
  logic       tdi;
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
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .test_mode    (test_mode),
    .clk          (clk),
    .rst_n        (rst_n)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Odd phases keep the four clocks apart at release
  initial begin
    clk = 1'b0;
    #(1.3);
    forever begin
      #(CLK_PERIOD / 2.0) clk = ~clk;
    end
  end

  initial begin
    smp_clk = 1'b0;
    #(7.1);
    forever begin
      #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(13.0);
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  initial begin
    tck = 1'b0;
    #(31.0);
    forever begin
      #(TCK_PERIOD / 2.0) tck = ~tck;
    end
  end

  // ==========================================================================
  // Output watch
  // ==========================================================================

  logic    released;
  logic    watching;
  logic    all_known;
  realtime release_time;
  realtime known_since;
  int      unknown_count;

  function automatic string unknown_names();
    string names;
    names = "";
    if ($isunknown(dec_valid))
      names = {names, " dec_valid"};
    if ($isunknown(dec_irq))
      names = {names, " dec_irq"};
    if ($isunknown(dec_decision))
      names = {names, " dec_decision"};
    if ($isunknown(ring_dout))
      names = {names, " ring_dout"};
    if ($isunknown(tdo))
      names = {names, " tdo"};
    for (int i = 0; i < 8; i++) begin
      if ($isunknown(dec_score[i]))
        names = {names, $sformatf(" dec_score[%0d]", i)};
    end
    return names;
  endfunction

  always @(dec_valid or dec_irq or dec_decision or ring_dout or tdo or dec_score or released or watching) begin
    string names;
    names = unknown_names();
    if (names != "") begin
      all_known = 1'b0;
    end else if (!all_known) begin
      all_known = 1'b1;
      known_since = $realtime;
    end
    if (watching && names != "") begin
      unknown_count++;
      if (unknown_count <= 20)
        $display("XCHECK unknown at %0.3f ns:%s", $realtime, names);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_cycles(input int core, input int slow);
    fork
      repeat (core) @(posedge clk);
      repeat (slow) @(posedge smp_clk);
      repeat (slow) @(posedge ring_clk);
      repeat (slow) @(posedge tck);
    join
  endtask

  initial begin
    released = 1'b0;
    watching = 1'b0;
    unknown_count = 0;
    all_known = 1'b0;
    release_time = 0.0;
    known_since = 0.0;

    // Functional mode with quiet inputs
    test_mode = 1'b0;
    smp_frame = 1'b0;
    smp_data = 8'h00;
    ring_din = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;

    // The clocks run on an unknown state before both resets are asserted,
    // each for its minimum length
    rst_n = 1'b1;
    trst_n = 1'b1;
    #(PRE_RESET);
    rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      #(TRST_N_LENGTH) trst_n = 1'b1;
      #(RST_N_LENGTH) rst_n = 1'b1;
    join
    released = 1'b1;
    release_time = $realtime;

    wait_cycles(CORE_SETTLE, SLOW_SETTLE);
    $display("XCHECK watch from %0.3f ns, %0.3f ns after release", $realtime, $realtime - release_time);
    watching = 1'b1;
    wait_cycles(WATCH_CYCLES, 0);
    watching = 1'b0;

    $display("FIGURE settle_core_cycles %0d", CORE_SETTLE);
    $display("FIGURE watch_core_cycles %0d", WATCH_CYCLES);
    if (all_known)
      $display("FIGURE known_after_ns %0.3f", known_since > release_time ? known_since - release_time : 0.0);
    if (unknown_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown output events", unknown_count);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
