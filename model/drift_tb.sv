// ============================================================================
// drift_tb.sv   orthogonality and congruence drift of the reference model
// ============================================================================

module drift_tb;

  import jackdaw_model_pkg::*;

  localparam real PI          = 3.14159265358979323846;
  localparam real UNIT        = 1073741824.0;
  localparam real Q15         = 32768.0;
  localparam int  SOURCES     = 2;
  localparam int  BIN [BANDS] = '{1, 2, 4, 8};
  localparam int  IDLE        = CHANNELS - 1;
  localparam int  SETTLED     = 100;
  localparam real RATIO_LOW   = 0.909;
  localparam real RATIO_HIGH  = 1.1;
  localparam real BLOCK_TIME  = 0.064;

  // ==========================================================================
  // Synthetic data
  // ==========================================================================

  // Outer loops carry Verilator's unroll_disable, as in the model, to keep
  // the build short

  longint unsigned seed = 64'd1;

  // 64-bit linear congruential generator, upper bits returned
  function automatic int unsigned next_random();
    seed = seed * 64'd6364136223846793005 + 64'd1442695040888963407;
    return seed[63:32];
  endfunction

  function automatic real next_uniform();
    return real'(next_random()) / 4294967296.0;
  endfunction

  function automatic shortint to_sample(real value);
    int sample;
    sample = $rtoi($floor(value + 0.5));
    if (sample > 32767)
      sample = 32767;
    if (sample < -32768)
      sample = -32768;
    return shortint'(sample);
  endfunction

  // Spatial gain of each source, fixed per class
  real gain [2][BANDS][SOURCES][CHANNELS];

  function automatic void make_gains();
    /* verilator unroll_disable */
    foreach (gain[cls, b, src, ch])
      gain[cls][b][src][ch] = 2.0 * next_uniform() - 1.0;
  endfunction

  // Two sources a band with random amplitude and phase, and noise on every
  // channel. A quiet channel gets no input at all.
  function automatic void feed_block(jackdaw_model model, int cls, int quiet);
    real amplitude [BANDS][SOURCES];
    real phase [BANDS][SOURCES];
    real wave [BANDS][SOURCES];
    real value;

    foreach (amplitude[b, src]) begin
      amplitude[b][src] = 500.0 + 3000.0 * next_uniform();
      phase[b][src] = 2.0 * PI * next_uniform();
    end

    /* verilator unroll_disable */
    for (int n = 0; n < BLOCK; n++) begin
      foreach (wave[b, src])
        wave[b][src] = amplitude[b][src] * $sin(2.0 * PI * BIN[b] * n / BLOCK + phase[b][src]);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        value = 1000.0 * next_uniform() - 500.0;
        foreach (wave[b, src])
          value += gain[cls][b][src][ch] * wave[b][src];
        if (ch == quiet)
          value = 0.0;
        void'(model.push_sample(ch, to_sample(value)));
      end
    end
  endfunction

  // Small-angle stimulus. Band b owns channels 8b to 8b + 7, and in block k
  // drives channel 8b + (k mod 8) alone, with an amplitude that rises by
  // 2.5^(1/7) from one channel of the group to the next. A fraction of that
  // tone leaks into the next channel of the group. With a forgetting rate of
  // 1/64 the diagonal entries of a band stay at least 16 % apart over the
  // cycle of eight blocks, so the small off-diagonal entries that the leak
  // makes only ever need small angles. The leak follows a slow sine over the
  // run and stays off while the matrices fill, because the diagonal entries
  // cross then.
  localparam real LEAK_PERIOD = 250.0;

  // The leak puts the double angles of the small-angle run between the
  // angle threshold and about three times it (+leak overrides it)
  real leak_share = 0.004;
  localparam int  GROUP       = CHANNELS / BANDS;

  function automatic void feed_cycle(jackdaw_model model, int block, int count);
    real level [GROUP];
    real tone [BANDS];
    real leak;
    int  active;
    int  member;
    real value;

    leak = (count > 0) ? leak_share * $sin(2.0 * PI * count / LEAK_PERIOD) : 0.0;
    for (int j = 0; j < GROUP; j++)
      level[j] = 12000.0 * $pow(2.5, real'(j) / real'(GROUP - 1));
    active = block % GROUP;

    for (int n = 0; n < BLOCK; n++) begin
      for (int b = 0; b < BANDS; b++)
        tone[b] = level[active] * $cos(2.0 * PI * BIN[b] * n / BLOCK);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        member = ch % GROUP;
        value = 0.0;
        if (member == active)
          value = tone[ch / GROUP];
        if (member == (active + 1) % GROUP)
          value = leak * tone[ch / GROUP];
        void'(model.push_sample(ch, to_sample(value)));
      end
    end
  endfunction

  // ==========================================================================
  // Class covariance in channel terms
  // ==========================================================================

  // C follows the update of A with the job's own xi and forgetting factor,
  // scaled by 1/4 as the projection scales y against V^T x
  real reference [BANDS][2][CHANNELS][CHANNELS];

  function automatic void clear_reference();
    /* verilator unroll_disable */
    foreach (reference[b, cls, i, j])
      reference[b][cls][i][j] = 0.0;
  endfunction

  function automatic void update_reference(jackdaw_model model, int label, int forget);
    real rate;
    real x [CHANNELS];
    if (label != 0 && label != 1)
      return;
    rate = real'(forget) / 65536.0;
    /* verilator unroll_disable */
    for (int b = 0; b < BANDS; b++) begin
      for (int ch = 0; ch < CHANNELS; ch++)
        x[ch] = real'(model.last_input(b, ch)) / 4.0;
      for (int i = 0; i < CHANNELS; i++)
        for (int j = 0; j < CHANNELS; j++)
          reference[b][label][i][j] += rate * (x[i] * x[j] - reference[b][label][i][j]);
    end
  endfunction

  // ==========================================================================
  // Measures
  // ==========================================================================

  // Largest element of |V^T V - I| over the bands
  function automatic real orthogonality(jackdaw_model model);
    longint largest;
    longint error;
    largest = 0;
    for (int b = 0; b < BANDS; b++) begin
      error = model.orthogonality_error(b);
      if (error > largest)
        largest = error;
    end
    return real'(largest) / UNIT;
  endfunction

  // V^T C V of one band and class, with the model's V scaled to real
  function automatic void congruence(jackdaw_model model, int b, int cls, output real result [CHANNELS][CHANNELS]);
    real vec [CHANNELS][CHANNELS];
    real half [CHANNELS][CHANNELS];
    real sum;

    /* verilator unroll_disable */
    foreach (vec[i, j])
      vec[i][j] = real'(model.get_v(b, i, j)) / Q15;
    /* verilator unroll_disable */
    for (int i = 0; i < CHANNELS; i++) begin
      for (int j = 0; j < CHANNELS; j++) begin
        sum = 0.0;
        for (int k = 0; k < CHANNELS; k++)
          sum += reference[b][cls][i][k] * vec[k][j];
        half[i][j] = sum;
      end
    end
    /* verilator unroll_disable */
    for (int i = 0; i < CHANNELS; i++) begin
      for (int j = i; j < CHANNELS; j++) begin
        sum = 0.0;
        for (int k = 0; k < CHANNELS; k++)
          sum += vec[k][i] * half[k][j];
        result[i][j] = sum;
        result[j][i] = sum;
      end
    end
  endfunction

  // Deviation of A from V^T C V of each class, worst band: the largest
  // |A - V^T C V| element over the largest diagonal element of V^T C V.
  // The diagonal ratio A(i,i) / (V^T C V)(i,i) of the class given is also
  // returned, lowest and highest over bands and over the filters whose
  // diagonal element is at least 1 % of the largest. Below that the
  // rounding of A, a few units, dominates the ratio.
  function automatic void a_deviation(jackdaw_model model, int ratio_class, output real deviation [2],
                                      output real ratio_low, output real ratio_high);
    real target [CHANNELS][CHANNELS];
    real largest;
    real scale;
    real error;
    real ratio;

    deviation[0] = 0.0;
    deviation[1] = 0.0;
    ratio_low = 1.0e30;
    ratio_high = -1.0e30;
    /* verilator unroll_disable */
    for (int b = 0; b < BANDS; b++) begin
      for (int cls = 0; cls < 2; cls++) begin
        congruence(model, b, cls, target);
        largest = 0.0;
        scale = 0.0;
        for (int i = 0; i < CHANNELS; i++) begin
          if (target[i][i] > scale)
            scale = target[i][i];
          for (int j = 0; j < CHANNELS; j++) begin
            error = real'(model.get_a(b, cls, i, j)) - target[i][j];
            if (error < 0.0)
              error = -error;
            if (error > largest)
              largest = error;
          end
        end
        for (int i = 0; i < CHANNELS; i++) begin
          if (cls == ratio_class && target[i][i] >= 0.01 * scale && scale > 0.0) begin
            ratio = real'(model.get_a(b, cls, i, i)) / target[i][i];
            if (ratio < ratio_low)
              ratio_low = ratio;
            if (ratio > ratio_high)
              ratio_high = ratio;
          end
        end
        if (scale > 0.0 && largest / scale > deviation[cls])
          deviation[cls] = largest / scale;
      end
    end
  endfunction

  // Largest off-diagonal element of A0 + A1 over the largest diagonal
  // element, worst band. The angle unit leaves a pair whose double angle is
  // below the threshold, which keeps this at a few 1e-3 once V has caught up.
  function automatic real off_diagonal(jackdaw_model model);
    longint sum;
    longint largest;
    longint scale;
    real    worst;
    worst = 0.0;
    /* verilator unroll_disable */
    for (int b = 0; b < BANDS; b++) begin
      largest = 0;
      scale = 0;
      for (int i = 0; i < CHANNELS; i++) begin
        for (int j = i; j < CHANNELS; j++) begin
          sum = longint'(model.get_a(b, 0, i, j)) + longint'(model.get_a(b, 1, i, j));
          if (sum < 0)
            sum = -sum;
          if (i == j && sum > scale)
            scale = sum;
          if (i != j && sum > largest)
            largest = sum;
        end
      end
      if (scale > 0 && real'(largest) / real'(scale) > worst)
        worst = real'(largest) / real'(scale);
    end
    return worst;
  endfunction

  // Largest deviation over the pairs that hold the idle filter
  function automatic int idle_deviation(jackdaw_model model);
    int largest;
    int deviation;
    largest = 0;
    /* verilator unroll_disable */
    for (int b = 0; b < BANDS; b++) begin
      for (int p = 0; p < IDLE; p++) begin
        deviation = model.pair_deviation(b, p, IDLE);
        if (deviation > largest)
          largest = deviation;
      end
    end
    return largest;
  endfunction

  // Column of the idle filter still exactly the unit vector in every band
  function automatic bit idle_column_intact(jackdaw_model model);
    /* verilator unroll_disable */
    for (int b = 0; b < BANDS; b++)
      for (int i = 0; i < CHANNELS; i++)
        if (model.get_v(b, i, IDLE) != ((i == IDLE) ? 16'sd32767 : 16'sd0))
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic int largest_deviation(jackdaw_model model);
    int largest;
    largest = 0;
    for (int b = 0; b < BANDS; b++)
      if (model.largest_deviation(b) > largest)
        largest = model.largest_deviation(b);
    return largest;
  endfunction

  function automatic int largest_angle(jackdaw_model model);
    int largest;
    largest = 0;
    for (int b = 0; b < BANDS; b++)
      if (model.largest_angle(b) > largest)
        largest = model.largest_angle(b);
    return largest;
  endfunction

  // Bounds of |V^T V - I|: the threshold 2^-11 plus the rounding of 60
  // steps, worst case and for independent roundings
  localparam real STEP_ROUNDING = 2.0 * (32.0 * $pow(2.0, -16.0) / $sqrt(2.0) + 2.0 * $pow(2.0, -16.0));
  localparam real WORST_BOUND   = $pow(2.0, -11.0) + 60.0 * STEP_ROUNDING;
  localparam real TYPICAL_BOUND = 7.0e-4;

  function automatic string ratio_text(real low, real high);
    if (low > high)
      return "none";
    return $sformatf("%.6f to %.6f", low, high);
  endfunction

  // Rows at 1, 2 and 5 times each power of ten from 10 blocks on
  function automatic bit checkpoint(int block);
    for (int decade = 10; decade <= 100000000; decade *= 10)
      if (block == decade || block == 2 * decade || block == 5 * decade)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    jackdaw_model model;
    jackdaw_cfg_t cfg;
    string        name;
    string        verdict;
    int           blocks;
    int           warm;
    int           steps_per_block;
    int           every;
    int           label;
    int           block;
    real          ortho;
    real          ortho_peak;
    int           ortho_peak_block;
    real          deviation [2];
    real          deviation_peak [2];
    real          deviation_settled [2];
    real          ratio_low;
    real          ratio_high;
    real          ratio_low_peak;
    real          ratio_high_peak;
    int           idle;
    int           idle_peak;
    int           pair_dev;
    bit           intact;
    bit           until_leave;
    int           first_leave;
    int           budget;
    real          settle;
    real          off;
    real          off_peak;
    int           off_last_high;
    int           off_high_count;
    int           trace;
    real          off_late_sum;
    real          off_late_peak;
    int           off_late_count;
    int unsigned  warm_rotations = 0;

    if (!$value$plusargs("leak=%f", leak_share))
      leak_share = 0.004;
    if (!$value$plusargs("run=%s", name))
      name = "main";
    if (!$value$plusargs("steps=%d", steps_per_block))
      steps_per_block = 52000;
    if (!$value$plusargs("budget=%d", budget))
      budget = BUDGET_DEFAULT;
    if (!$value$plusargs("settle=%f", settle))
      settle = 1.0e-2;
    if (!$value$plusargs("trace=%d", trace))
      trace = 0;
    if (!$value$plusargs("every=%d", every))
      every = 1;
    if (!$value$plusargs("blocks=%d", blocks))
      blocks = (name == "main" || name == "idle") ? 100000 : (name == "small") ? 20000 : 10000;
    until_leave = $test$plusargs("until_leave");
    if (!$value$plusargs("warm=%d", warm))
      warm = (name == "label" || name == "small" || name == "change") ? 1000 : 0;
    if (name != "main" && name != "label" && name != "small" && name != "idle" && name != "change") begin
      $error("drift: unknown run %s", name);
      $finish;
    end

    model = new(budget);
    make_gains();
    clear_reference();

    // Configuration
    cfg.forget = (name == "small") ? 32'h400 : 32'h800;
    cfg.kb = 8;
    cfg.ks = 4;
    cfg.adapt = 1'b1;
    cfg.irq_en = 1'b1;
    cfg.budget = budget;
    foreach (cfg.weight[k])
      cfg.weight[k] = byte'(int'(next_random() % 64) - 32);

    $display("drift: run %s, %0d blocks after %0d warm-up blocks, %0d steps a block, budget %0d sweeps, forget 0x%0h, A against V^T C V every %0d blocks",
             name, blocks, warm, steps_per_block, budget, cfg.forget, every);
    $display("%7s %10s %10s %9s  %10s %10s %10s  %6s %6s %6s  %9s", "block", "steps", "writes", "corrected",
             "V^T V - I", "A0 dev", "A1 dev", "dev", "idle", "angle", "off");

    ortho_peak = 0.0;
    ortho_peak_block = 0;
    deviation_peak = '{0.0, 0.0};
    deviation_settled = '{0.0, 0.0};
    ratio_low_peak = 1.0e30;
    ratio_high_peak = -1.0e30;
    idle = 0;
    idle_peak = 0;
    intact = 1'b1;
    first_leave = 0;
    off = 0.0;
    off_peak = 0.0;
    off_last_high = 0;
    off_high_count = 0;
    off_late_sum = 0.0;
    off_late_peak = 0.0;
    off_late_count = 0;

    for (int count = 1 - warm; count <= blocks; count++) begin

      // The angle peak covers the measured blocks alone
      if (count == 1 && warm > 0) begin
        $display("drift: %s warm-up of %0d blocks: largest double angle %0d, correction-only steps %0d",
                 name, warm, largest_angle(model), model.corrections());
        model.clear_largest_angle();
        warm_rotations = model.rotations() - model.corrections();
      end

      // Labels alternate in runs of four blocks. The label run then holds 0,
      // and the small-angle run holds 0 throughout. The change run holds 0
      // from the init pass and 1 after its warm-up.
      block = count + warm;
      label = (block / 4) % 2;
      if ((name == "label" && count > 0) || name == "small")
        label = 0;
      if (name == "change")
        label = (count > 0) ? 1 : 0;
      if (name == "small")
        feed_cycle(model, block, count);
      else
        feed_block(model, label, (name == "idle") ? IDLE : -1);
      cfg.label = label;

      // Steps until the allowance is spent or the block ends, then the job
      void'(model.run_steps(steps_per_block));
      if (count > 0 || count + warm <= trace)
        off = off_diagonal(model);
      if (count + warm <= trace || (count > 0 && count <= trace))
        $display("drift: %s off block %0d: %.3e, writing steps %0d", name, count, off, model.rotations());
      if (count > 0) begin
        if (off > off_peak)
          off_peak = off;
        if (off > settle) begin
          off_last_high = count;
          off_high_count++;
        end
        if (count > blocks / 2) begin
          off_late_sum += off;
          off_late_count++;
          if (off > off_late_peak)
            off_late_peak = off;
        end
      end
      void'(model.run_job(model.steps(), cfg));
      update_reference(model, label, int'(cfg.forget));
      if (count <= 0)
        continue;

      // Peaks over the run
      ortho = orthogonality(model);
      if (ortho > ortho_peak) begin
        ortho_peak = ortho;
        ortho_peak_block = count;
      end
      if (name == "idle") begin
        idle = idle_deviation(model);
        if (idle > idle_peak)
          idle_peak = idle;
        if (!idle_column_intact(model))
          intact = 1'b0;
      end
      if (count % every == 0 || checkpoint(count) || count == blocks) begin
        a_deviation(model, 1, deviation, ratio_low, ratio_high);
        for (int cls = 0; cls < 2; cls++) begin
          if (deviation[cls] > deviation_peak[cls])
            deviation_peak[cls] = deviation[cls];
          if (count >= SETTLED && deviation[cls] > deviation_settled[cls])
            deviation_settled[cls] = deviation[cls];
        end
        if (ratio_low < ratio_low_peak)
          ratio_low_peak = ratio_low;
        if (ratio_high > ratio_high_peak)
          ratio_high_peak = ratio_high;
        if (name == "label" && first_leave == 0 && ratio_low <= ratio_high
            && (ratio_low < RATIO_LOW || ratio_high > RATIO_HIGH))
          first_leave = count;
      end

      if (checkpoint(count) || count == blocks || count == first_leave) begin
        pair_dev = largest_deviation(model);
        $display("%7d %10d %10d %9d  %10.3e %10.3e %10.3e  %6d %6d %6d  %9.3e", count, model.steps(),
                 model.rotations(), model.corrections(), ortho, deviation[0], deviation[1], pair_dev, idle,
                 largest_angle(model), off);
        $display("drift: %s block %0d: V^T V - I max %.3e, pair dev max %0d, A - V^T C V over max diagonal class 0 %.3e class 1 %.3e, class 1 diagonal ratio %s",
                 name, count, ortho, pair_dev, deviation[0], deviation[1], ratio_text(ratio_low, ratio_high));
        if (name == "idle")
          $display("drift: %s block %0d: idle filter pairs dev %0d (peak %0d), correction-only steps %0d, idle column unrotated %0d",
                   name, count, idle, idle_peak, model.corrections(), intact);
        if (count == first_leave)
          $display("drift: %s class 1 diagonal ratio first leaves %.3f to %.3f at block %0d: %s", name,
                   RATIO_LOW, RATIO_HIGH, count, ratio_text(ratio_low, ratio_high));
        $fflush();
      end

      // With +until_leave the run ends at the first block outside the range
      if (until_leave && count == first_leave) begin
        blocks = count;
        break;
      end
    end

    // Summary
    $display("drift: %s largest over %0d blocks: V^T V - I %.3e (%.0f units of 2^-30, block %0d), A - V^T C V class 0 %.3e class 1 %.3e",
             name, blocks, ortho_peak, ortho_peak * UNIT, ortho_peak_block, deviation_peak[0], deviation_peak[1]);
    $display("drift: %s largest from block %0d on: A - V^T C V class 0 %.3e class 1 %.3e",
             name, SETTLED, deviation_settled[0], deviation_settled[1]);
    $display("drift: %s class 1 diagonal ratio A / V^T C V over the run %s", name, ratio_text(ratio_low_peak, ratio_high_peak));
    if (first_leave > 0)
      $display("drift: %s class 1 diagonal ratio left %.3f to %.3f first at block %0d", name, RATIO_LOW, RATIO_HIGH, first_leave);
    else if (name == "label")
      $display("drift: %s class 1 diagonal ratio within %.3f to %.3f through block %0d", name, RATIO_LOW, RATIO_HIGH, blocks);
    $display("drift: %s steps %0d, writing steps %0d, correction-only %0d (bands %0d %0d %0d %0d), largest double angle %0d (%.2e rad rotation)",
             name, model.steps(), model.rotations(), model.corrections(), model.band_corrections(0),
             model.band_corrections(1), model.band_corrections(2), model.band_corrections(3),
             largest_angle(model), real'(largest_angle(model)) / 131072.0);
    if (name == "idle")
      $display("drift: %s idle filter %0d: largest pair dev %0d, column unrotated throughout %0d", name, IDLE, idle_peak, intact);
    $display("drift: %s off-diagonal of A0 + A1 before the job: peak %.3e, second half mean %.3e peak %.3e, above %.1e in %0d blocks, last at block %0d (%.1f s)",
             name, off_peak, (off_late_count > 0) ? off_late_sum / off_late_count : 0.0, off_late_peak, settle,
             off_high_count, off_last_high, off_last_high * BLOCK_TIME);

    // Bounds
    verdict = (ortho_peak <= TYPICAL_BOUND) ? "within" : "EXCEEDED";
    $display("drift: %s V^T V - I %.3e against the bound %.3e for independent roundings: %s", name, ortho_peak,
             TYPICAL_BOUND, verdict);
    verdict = (ortho_peak <= WORST_BOUND) ? "within" : "EXCEEDED";
    $display("drift: %s V^T V - I %.3e against the worst-case bound %.3e: %s", name, ortho_peak,
             WORST_BOUND, verdict);
    if (name == "small" && model.rotations() - model.corrections() <= warm_rotations) begin
      $error("drift: small applied no rotation after the warm-up, so it tests no small angle");
    end
    if (ortho_peak > WORST_BOUND)
      $error("drift: %s V^T V - I exceeds the worst-case bound", name);
    $finish;
  end

endmodule
