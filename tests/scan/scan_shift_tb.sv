// ============================================================================
// scan_shift_tb.sv   pattern shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS       = 8;
  localparam realtime SHIFT_PERIOD = 40.0;

  // Chain lengths and output polarity come from the netlist trace. A chain
  // of length 0 is absent.
  int length   [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int cycles;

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
  // Pattern
  // ==========================================================================

  // One 32-bit LFSR per chain, seeded apart, gives the bit for each edge
  bit pattern [CHAINS][$];

  task automatic make_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'hACE1_0001 ^ (32'h9E37_79B9 * (chain + 1));
      pattern[chain].delete();
      for (int edge_index = 0; edge_index < cycles; edge_index++) begin
        pattern[chain].push_back(state[0]);
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  int compared [CHAINS];
  int wrong    [CHAINS];
  int unknown  [CHAINS];
  int chain_count;

  // ==========================================================================
  // Capture targets
  // ==========================================================================

  // Flops with a known value after one edge with the scan enable low: the
  // scan input bit that loads its complement, and the bit expected out
  localparam int TARGETS = 4;

  int   captures;
  int   capture_chain  [TARGETS];
  int   capture_index  [TARGETS];
  bit   capture_load   [TARGETS];
  bit   capture_expect [TARGETS];
  logic capture_read   [TARGETS];
  bit   capture_seen   [TARGETS];

  // Reads every target that has reached its scan output after shifted edges
  task automatic read_captures(input int shifted);
    for (int n = 0; n < captures; n++) begin
      if (length[capture_chain[n]] - 1 - capture_index[n] == shifted) begin
        capture_read[n] = dec_score[capture_chain[n]];
        capture_seen[n] = 1'b1;
      end
    end
  endtask

  initial begin
    chain_count = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        length[chain] = 0;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]))
        inverted[chain] = 1'b0;
      if (length[chain] > 0)
        chain_count++;
      if (length[chain] > longest)
        longest = length[chain];
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end
    if (!$value$plusargs("captures=%d", captures))
      captures = 0;
    if (captures > TARGETS) begin
      $display("SCAN FAIL: %0d capture targets, at most %0d", captures, TARGETS);
      $error("too many capture targets");
      $finish;
    end
    for (int n = 0; n < captures; n++) begin
      int value;
      if (!$value$plusargs($sformatf("capture%0d_chain=%%d", n), capture_chain[n]))
        capture_chain[n] = -1;
      if (!$value$plusargs($sformatf("capture%0d_index=%%d", n), capture_index[n]))
        capture_index[n] = -1;
      if (!$value$plusargs($sformatf("capture%0d_load=%%d", n), value))
        value = 0;
      capture_load[n] = value[0];
      if (!$value$plusargs($sformatf("capture%0d_expect=%%d", n), value))
        value = 0;
      capture_expect[n] = value[0];
      capture_seen[n] = 1'b0;
      if (capture_chain[n] < 0 || capture_chain[n] >= CHAINS || capture_index[n] < 0
          || capture_index[n] >= length[capture_chain[n]]) begin
        $display("SCAN FAIL: capture target %0d lies outside the chains", n);
        $error("capture target %0d lies outside the chains", n);
        $finish;
      end
    end
    if (chain_count == 0) begin
      $display("SCAN FAIL: no chain lengths given");
      $error("no chain lengths given");
      $finish;
    end

    // Fill every chain, then read out as many bits as the longest holds
    cycles = 2 * longest;
    make_patterns();

    // Shift mode: the TAP is held in reset, the functional clocks rest
    clk = 1'b0;
    smp_clk = 1'b0;
    ring_clk = 1'b0;
    tck = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    ring_din = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b1;
    smp_frame = 1'b1;
    smp_data = 8'h00;
    #(SHIFT_PERIOD);

    // Inputs change a quarter period before the rising edge, and outputs are
    // read a quarter period before the falling edge
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        smp_data[chain] = length[chain] > 0 ? pattern[chain][edge_index - 1] : 1'b0;
      #(SHIFT_PERIOD / 4.0);
      clk = 1'b1;
      #(SHIFT_PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && edge_index >= length[chain]) begin
          logic expected;
          expected = pattern[chain][edge_index - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if ($isunknown(dec_score[chain])) begin
            unknown[chain]++;
            if (unknown[chain] <= 3)
              $display("SCAN chain %0d edge %0d: unknown bit", chain, edge_index);
          end else if (dec_score[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("SCAN chain %0d edge %0d: read %b, expected %b", chain, edge_index, dec_score[chain], expected);
          end
        end
      end
      #(SHIFT_PERIOD / 4.0);
      clk = 1'b0;
      #(SHIFT_PERIOD / 4.0);
    end

    // ========================================================================
    // Load, capture and unload
    // ========================================================================

    // The bit shifted in at edge e of the load ends in flop longest - e, so
    // each target first holds the complement of its known value
    if (captures > 0) begin
      for (int edge_index = 1; edge_index <= longest; edge_index++) begin
        for (int chain = 0; chain < CHAINS; chain++)
          smp_data[chain] = length[chain] > 0 ? pattern[chain][edge_index - 1] : 1'b0;
        for (int n = 0; n < captures; n++) begin
          if (edge_index == longest - capture_index[n])
            smp_data[capture_chain[n]] = capture_load[n];
        end
        #(SHIFT_PERIOD / 4.0);
        clk = 1'b1;
        #(SHIFT_PERIOD / 2.0);
        clk = 1'b0;
        #(SHIFT_PERIOD / 4.0);
      end

      // One functional edge, then the last flop of each chain is at its
      // output before the next shift edge
      smp_frame = 1'b0;
      #(SHIFT_PERIOD / 4.0);
      clk = 1'b1;
      #(SHIFT_PERIOD / 4.0);
      read_captures(0);
      #(SHIFT_PERIOD / 4.0);
      clk = 1'b0;
      #(SHIFT_PERIOD / 4.0);
      smp_frame = 1'b1;
      for (int shifted = 1; shifted < longest; shifted++) begin
        #(SHIFT_PERIOD / 4.0);
        clk = 1'b1;
        #(SHIFT_PERIOD / 4.0);
        read_captures(shifted);
        #(SHIFT_PERIOD / 4.0);
        clk = 1'b0;
        #(SHIFT_PERIOD / 4.0);
      end
    end

    // ========================================================================
    // Result
    // ========================================================================

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0) begin
          $display("SCAN chain %0d length %0d: %0d bits compared, %0d wrong, %0d unknown",
                   chain, length[chain], compared[chain], wrong[chain], unknown[chain]);
          if (wrong[chain] != 0 || unknown[chain] != 0 || compared[chain] != cycles - length[chain] + 1)
            failed++;
        end
      end
      for (int n = 0; n < captures; n++) begin
        $display("SCAN capture %0d chain %0d flop %0d: read %b, expected %b", n, capture_chain[n],
                 capture_index[n], capture_read[n], capture_expect[n]);
        if (!capture_seen[n] || capture_read[n] !== capture_expect[n])
          failed++;
      end
      $display("FIGURE scan_shift_cycles %0d", cycles);
      if (failed == 0) begin
        $display("SCAN PASS");
      end else begin
        $display("SCAN FAIL: %0d chains or captures", failed);
        $error("%0d chains or captures failed", failed);
      end
    end
    $finish;
  end

endmodule
