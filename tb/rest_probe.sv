// ============================================================================
// rest_probe.sv   rotation engine activity during rests
// ============================================================================

`timescale 1ns/1ps

// A second top beside the bench. It reaches inside the design, which the
// bench itself must not, so it stays out of the bench's file list and is
// compiled with it only for the rest and budget runs.
module rest_probe;

  `define ROT jackdaw_tb.dut.u_core.u_rot

  logic [9:0] enables;
  logic       rest;
  logic       rest_before;
  logic       pause_before;
  logic [31:0] steps_before;
  logic [31:0] rotations_before;
  longint     rest_cycles;
  longint     last_step_cycle;
  int         step_gaps [$];
  longint     rests_entered;
  int         jobs_in_rest;
  int         jobs_in_last_steps;
  int         jobs_with_allowance;
  int         errors;

  assign rest = `ROT.rest;

  for (genvar m = 0; m < 8; m++) begin : g_cov
    assign enables[m] = `ROT.u_cov[m].u_mem.u_sram.men;
  end

  for (genvar m = 0; m < 2; m++) begin : g_vec
    assign enables[8 + m] = `ROT.u_vec[m].u_mem.u_sram.men;
  end

  initial begin
    rest_before = 1'b0;
    pause_before = 1'b0;
    rest_cycles = 0;
    rests_entered = 0;
    jobs_in_rest = 0;
    jobs_in_last_steps = 0;
    jobs_with_allowance = 0;
    errors = 0;
  end

  // The first failure is an error, which ends the run with a failure
  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      $error("PROBE FAIL %0.1f ns: %s", $realtime, text);
    else if (errors <= 20)
      $display("PROBE FAIL %0.1f ns: %s", $realtime, text);
  endfunction

  // Macros, step and counters in every cycle of a rest after its first
  always @(posedge jackdaw_tb.clk) begin
    if (rest === 1'b1 && rest_before === 1'b1) begin
      rest_cycles++;
      if (enables !== 10'h000)
        fail($sformatf("macro enables %03h in a rest", enables));
      if (`ROT.u_seq.angle_start !== 1'b0)
        fail("angle start in a rest");
      if (`ROT.steps !== steps_before || `ROT.rotations !== rotations_before)
        fail($sformatf("counts moved in a rest: steps %0d to %0d, rotations %0d to %0d",
                       steps_before, `ROT.steps, rotations_before, `ROT.rotations));
    end
    if (rest === 1'b1 && rest_before !== 1'b1)
      rests_entered++;

    // Where each job request finds the sequencer. The rest bit falls with
    // the request, so the cycle before is judged.
    if (`ROT.steps !== steps_before) begin
      step_gaps.push_back(int'(jackdaw_tb.clk_cycles - last_step_cycle));
      if (step_gaps.size() > 12)
        void'(step_gaps.pop_front());
      last_step_cycle = jackdaw_tb.clk_cycles;
    end
    if (`ROT.u_seq.pause_req === 1'b1 && pause_before !== 1'b1) begin
      if (rest_before === 1'b1)
        jobs_in_rest++;
      else if (`ROT.u_seq.spent === 1'b1)
        jobs_in_last_steps++;
      else
        jobs_with_allowance++;
      $display("PROBE %0.1f ns: job request at %0d steps, %0d cycles after the last step, rest %b, allowance spent %b, left %0d, queued %b, angle busy %b, plan busy %b",
               $realtime, `ROT.steps, jackdaw_tb.clk_cycles - last_step_cycle, rest_before, `ROT.u_seq.spent,
               `ROT.u_seq.left, `ROT.u_seq.entry_valid, `ROT.u_seq.angle_busy, `ROT.u_seq.plan_busy);
      $display("PROBE cycle %0d, cycles between the last steps %p", jackdaw_tb.clk_cycles, step_gaps);
    end
    rest_before = rest;
    pause_before = `ROT.u_seq.pause_req;
    steps_before = `ROT.steps;
    rotations_before = `ROT.rotations;
  end

  // A run that never rested has judged nothing and fails
  final begin
    $display("PROBE SUMMARY: %0d rests entered, %0d cycles at rest, jobs requested in a rest %0d, in the last budgeted steps %0d, with allowance left %0d, %0d failures",
             rests_entered, rest_cycles, jobs_in_rest, jobs_in_last_steps, jobs_with_allowance, errors);
    if (errors == 0 && rest_cycles > 0)
      $display("PROBE PASS");
    else
      $display("PROBE FAIL: %0d failures in %0d cycles at rest", errors, rest_cycles);
  end

  `undef ROT

endmodule
