// ============================================================================
// drift_tb.sv   eigenvector orthogonality drift of the reference model
// ============================================================================

module drift_tb;

  import jackdaw_model_pkg::*;

  localparam real PI          = 3.14159265358979323846;
  localparam real UNIT        = 1073741824.0;
  localparam int  SOURCES     = 2;
  localparam int  BIN [BANDS] = '{1, 2, 4, 8};

  // ==========================================================================
  // Synthetic data
  // ==========================================================================

  longint unsigned seed = 64'd1;

  // 64-bit linear congruential generator, upper bits returned
  function automatic int unsigned next_random();
    seed = seed * 64'd6364136223846793005 + 64'd1442695040888963407;
    return seed[63:32];
  endfunction

  function automatic real next_uniform();
    return real'(next_random()) / 4294967296.0;
  endfunction

  // Spatial gain of each source, fixed per class
  real gain [2][BANDS][SOURCES][CHANNELS];

  function automatic void make_gains();
    foreach (gain[cls, b, src, ch])
      gain[cls][b][src][ch] = 2.0 * next_uniform() - 1.0;
  endfunction

  function automatic void feed_block(jackdaw_model model, int cls);
    real amplitude [BANDS][SOURCES];
    real phase [BANDS][SOURCES];
    real wave [BANDS][SOURCES];
    real value;
    int  sample;

    foreach (amplitude[b, src]) begin
      amplitude[b][src] = 500.0 + 3000.0 * next_uniform();
      phase[b][src] = 2.0 * PI * next_uniform();
    end

    for (int n = 0; n < BLOCK; n++) begin
      foreach (wave[b, src])
        wave[b][src] = amplitude[b][src] * $sin(2.0 * PI * BIN[b] * n / BLOCK + phase[b][src]);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        value = 1000.0 * next_uniform() - 500.0;
        foreach (wave[b, src])
          value += gain[cls][b][src][ch] * wave[b][src];
        sample = $rtoi($floor(value + 0.5));
        if (sample > 32767)
          sample = 32767;
        if (sample < -32768)
          sample = -32768;
        void'(model.push_sample(ch, shortint'(sample)));
      end
    end
  endfunction

  // ==========================================================================
  // Orthogonality error of one band
  // ==========================================================================

  function automatic void measure(jackdaw_model model, int b, output longint largest, output real frobenius);
    longint column [CHANNELS][CHANNELS];
    longint error;
    real    squares;

    foreach (column[i, j])
      column[j][i] = longint'(model.get_v(b, i, j));

    largest = 0;
    squares = 0.0;
    for (int i = 0; i < CHANNELS; i++) begin
      for (int j = i; j < CHANNELS; j++) begin
        error = 0;
        for (int k = 0; k < CHANNELS; k++)
          error += column[i][k] * column[j][k];
        if (i == j)
          error -= 64'sd1073741824;
        if (error < 0)
          error = -error;
        if (error > largest)
          largest = error;
        squares += ((i == j) ? 1.0 : 2.0) * real'(error) * real'(error);
      end
    end
    frobenius = $sqrt(squares) / UNIT;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    jackdaw_model model;
    jackdaw_cfg_t cfg;
    int           blocks;
    int           steps_per_block;
    int           every;
    int           cls;
    longint       largest [BANDS];
    real          frobenius [BANDS];
    longint       peak;
    real          peak_frobenius;
    string        line;

    if (!$value$plusargs("blocks=%d", blocks))
      blocks = 200;
    if (!$value$plusargs("steps=%d", steps_per_block))
      steps_per_block = 500;
    if (!$value$plusargs("every=%d", every))
      every = 1;

    model = new();
    make_gains();

    // Configuration
    cfg.forget = 32'h800;
    cfg.kb = 8;
    cfg.ks = 4;
    cfg.adapt = 1'b1;
    cfg.irq_en = 1'b1;
    foreach (cfg.weight[k])
      cfg.weight[k] = byte'(int'(next_random() % 64) - 32);

    $display("drift: %0d blocks, %0d steps a block, max in units of 2^-30, Frobenius of V^T V - I", blocks, steps_per_block);
    $display("%7s %10s %9s  %10s %10s %10s %10s  %9s %9s %9s %9s", "block", "steps", "rotations",
             "max0", "max1", "max2", "max3", "frob0", "frob1", "frob2", "frob3");

    for (int block = 1; block <= blocks; block++) begin

      // Labels alternate in runs of four blocks
      cls = (block / 4) % 2;
      feed_block(model, cls);
      cfg.label = cls;
      void'(model.run_job(model.steps() + steps_per_block, cfg));

      if (block % every == 0 || block == blocks) begin
        line = $sformatf("%7d %10d %9d ", block, model.steps(), model.rotations());
        for (int b = 0; b < BANDS; b++) begin
          measure(model, b, largest[b], frobenius[b]);
          line = {line, $sformatf(" %10d", largest[b])};
        end
        line = {line, " "};
        for (int b = 0; b < BANDS; b++)
          line = {line, $sformatf(" %9.3e", frobenius[b])};
        $display("%s", line);
      end
    end

    // Summary over the bands
    peak = 0;
    peak_frobenius = 0.0;
    for (int b = 0; b < BANDS; b++) begin
      if (largest[b] > peak)
        peak = largest[b];
      if (frobenius[b] > peak_frobenius)
        peak_frobenius = frobenius[b];
    end
    $display("drift: blocks %0d steps %0d rotations %0d max %0d (%.3e) frobenius %.3e",
             blocks, model.steps(), model.rotations(), peak, real'(peak) / UNIT, peak_frobenius);
    $finish;
  end

endmodule
