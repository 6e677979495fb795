// ============================================================================
// dec_monitor.sv   decision port monitor
// ============================================================================

`timescale 1ns/1ps

module dec_monitor (
  input  logic       smp_clk,
  input  logic [7:0] dec_score,
  input  logic       dec_decision,
  input  logic       dec_valid,
  input  logic       dec_irq,
  input  logic       active,
  input  logic       in_reset
);

  logic [9:0] words [$];
  realtime    word_time [$];
  longint     word_count;
  int         errors;

  logic [9:0] held;
  bit         held_known;
  bit         valid_before;

  initial begin
    word_count = 0;
    errors = 0;
    held_known = 1'b0;
    valid_before = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0.1f ns decision port: %s", $realtime, text);
  endfunction

  // Only rst_n clears the outputs, so the hold check restarts with the next
  // word after it and goes on through soft resets
  function automatic void forget_word();
    held_known = 1'b0;
  endfunction

  // Values registered on one rising edge are sampled at the next
  always @(posedge smp_clk) begin
    if (!active) begin
      valid_before = 1'b0;
    end else if ($isunknown(dec_valid)) begin
      fail("dec_valid is unknown");
    end else if (dec_valid) begin
      if (in_reset)
        fail("dec_valid while the decision handshake is in reset");
      if (valid_before)
        fail("dec_valid high for more than one smp_clk cycle");
      if ($isunknown({dec_irq, dec_decision, dec_score}))
        fail($sformatf("decision word unknown: irq %b decision %b score %b",
                       dec_irq, dec_decision, dec_score));
      held = {dec_irq, dec_decision, dec_score};
      held_known = 1'b1;
      words.push_back(held);
      word_time.push_back($realtime);
      word_count++;
      valid_before = 1'b1;
    end else begin
      if (held_known && {dec_irq, dec_decision, dec_score} !== held)
        fail($sformatf("decision outputs changed from %03h to %03h without dec_valid",
                       held, {dec_irq, dec_decision, dec_score}));
      valid_before = 1'b0;
    end
  end

endmodule
