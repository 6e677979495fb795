// ============================================================================
// jackdaw_model.sv   bit-exact reference model of the decoder core
// ============================================================================

package jackdaw_model_pkg;

  typedef struct {
    int unsigned label;
    int unsigned forget;
    int unsigned kb;
    int unsigned ks;
    bit          adapt;
    bit          irq_en;
    byte signed  weight[16];
    int unsigned budget;
  } jackdaw_cfg_t;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int CHANNELS = 32;
  localparam int BANDS    = 4;
  localparam int FILTERS  = 4;
  localparam int FEATURES = 16;
  localparam int BLOCK    = 128;
  localparam int PAIRS    = 496;
  localparam int SWEEP    = BANDS * PAIRS;

  // Reset value of BUDGET in sweeps a block
  localparam int BUDGET_DEFAULT = 2;

  // Goertzel coefficients, C in Q2.14 and S in Q1.15
  localparam int GOERTZEL_C [BANDS] = '{32729, 32610, 32138, 30274};
  localparam int GOERTZEL_S [BANDS] = '{ 1608,  3212,  6393, 12540};

  // atan(2^-i) in units of 2^-16 rad
  localparam int ATAN_TABLE [16] = '{51472, 30386, 16055, 8150, 4091, 2047,
                                      1024,   512,   256,  128,   64,   32,
                                        16,     8,     4,    2};

  localparam int CORDIC_START  = 19898;
  localparam int ANGLE_MINIMUM = 512;
  localparam int ANGLE_MINIMUM_V2 = 64;
  localparam int UNITY_Q15     = 32767;
  localparam int ONE_Q15       = 32768;
  localparam int DEVIATION_MIN = 8;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic longint sat8(longint value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic longint sat12(longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint sat32(longint value);
    if (value > 64'sd2147483647)
      return 64'sd2147483647;
    if (value < -64'sd2147483648)
      return -64'sd2147483648;
    return value;
  endfunction

  function automatic longint wrap24(longint value);
    return (value <<< 40) >>> 40;
  endfunction

  function automatic longint wrap32(longint value);
    return (value <<< 32) >>> 32;
  endfunction

  function automatic int bitlen(longint value);
    int count;
    count = 0;
    while (value > 0) begin
      value = value >>> 1;
      count++;
    end
    return count;
  endfunction

  // Log power code, 8 (bitlen - 1) plus the three bits below the leading one
  function automatic int power_code(longint power);
    int length;
    longint mantissa;
    if (power == 0)
      return 0;
    length = bitlen(power);
    if (length >= 4)
      mantissa = (power >>> (length - 4)) & 7;
    else
      mantissa = (power <<< (4 - length)) & 7;
    return 8 * (length - 1) + int'(mantissa);
  endfunction

  // ==========================================================================
  // Core model
  // ==========================================================================

  // Outer loops carry Verilator's unroll_disable. Unrolled, the nests grow the
  // generated C++ about fifteenfold and the bench build takes minutes.

  class jackdaw_model;

    // matrices, indexed [band][class][row][column] and [band][row][column]
    protected int              cov [BANDS][2][CHANNELS][CHANNELS];
    protected shortint         vec [BANDS][CHANNELS][CHANNELS];

    // sequencer
    protected int              pair_p [PAIRS];
    protected int              pair_q [PAIRS];
    protected longint unsigned step_count;
    protected int unsigned     rotation_count;
    protected int unsigned     band_rotation_count [BANDS];
    protected int unsigned     correction_count;
    protected int unsigned     threshold_skip_count;
    protected int unsigned     band_correction_count [BANDS];
    protected int              angle_peak [BANDS];
    protected int unsigned     alone_band;
    protected int unsigned     alone_count;
    protected int unsigned     alone_longest [BANDS];
    protected int unsigned     alone_follows [BANDS];

    // step budget
    protected int unsigned     budget_loaded;
    protected int unsigned     allowance;
    protected int unsigned     spent_count;

    // job
    protected shortint         x_i [BANDS][CHANNELS];
    protected shortint         x_q [BANDS][CHANNELS];
    protected longint          y_i [CHANNELS];
    protected longint          y_q [CHANNELS];
    protected int              chosen [FILTERS];

    // classifier
    protected int              mean;
    protected bit              last_decision;
    protected int unsigned     feature [FEATURES];
    protected int              raw_sum;

    // Goertzel bank, two buffers indexed [buffer][channel][band]
    protected int              state1 [2][CHANNELS][BANDS];
    protected int              state2 [2][CHANNELS][BANDS];
    protected int              spare1 [CHANNELS][BANDS];
    protected int              spare2 [CHANNELS][BANDS];
    protected int              working;
    protected int              index;
    protected bit              swap_open;
    protected int              sample_log [$];

    // finished blocks, 128 values each, band outer and channel inner
    protected shortint         finished_i [$];
    protected shortint         finished_q [$];

    function new(int unsigned budget = BUDGET_DEFAULT);
      int pair;
      pair = 0;
      for (int p = 0; p < CHANNELS - 1; p++) begin
        for (int q = p + 1; q < CHANNELS; q++) begin
          pair_p[pair] = p;
          pair_q[pair] = q;
          pair++;
        end
      end
      core_reset(budget);
    endfunction

    // ------------------------------------------------------------------------
    // Reset and init pass
    // ------------------------------------------------------------------------

    // The budget is the ring's BUDGET that the snapshot holds at the end of
    // the init pass
    function void core_reset(int unsigned budget = BUDGET_DEFAULT);
      /* verilator unroll_disable */
      for (int b = 0; b < BANDS; b++) begin
        /* verilator unroll_disable */
        for (int i = 0; i < CHANNELS; i++) begin
          for (int j = 0; j < CHANNELS; j++) begin
            cov[b][0][i][j] = 0;
            cov[b][1][i][j] = 0;
            vec[b][i][j] = (i == j) ? shortint'(UNITY_Q15) : 16'sd0;
          end
        end
      end

      /* verilator unroll_disable */
      for (int ch = 0; ch < CHANNELS; ch++) begin
        for (int b = 0; b < BANDS; b++) begin
          state1[0][ch][b] = 0;
          state2[0][ch][b] = 0;
          state1[1][ch][b] = 0;
          state2[1][ch][b] = 0;
        end
      end

      step_count = 0;
      rotation_count = 0;
      correction_count = 0;
      threshold_skip_count = 0;
      alone_band = 0;
      alone_count = 0;
      for (int b = 0; b < BANDS; b++) begin
        band_rotation_count[b] = 0;
        band_correction_count[b] = 0;
        angle_peak[b] = 0;
        alone_longest[b] = 0;
        alone_follows[b] = 0;
      end
      mean = 0;
      last_decision = 1'b0;
      raw_sum = 0;
      for (int k = 0; k < FEATURES; k++)
        feature[k] = 0;
      working = 0;
      index = 0;
      swap_open = 1'b0;
      sample_log.delete();
      finished_i.delete();
      finished_q.delete();
      spent_count = 0;
      load_allowance(budget);
    endfunction

    protected function void load_allowance(int unsigned budget);
      budget_loaded = budget & 32'hff;
      allowance = budget_loaded * SWEEP;
    endfunction

    // ------------------------------------------------------------------------
    // Goertzel bank
    // ------------------------------------------------------------------------

    protected function void recurrence(int ch, shortint sample);
      longint u;
      longint s1;
      longint s2;
      longint s;
      u = longint'(sample) >>> 3;
      for (int b = 0; b < BANDS; b++) begin
        s1 = (index == 0) ? 0 : longint'(state1[working][ch][b]);
        s2 = (index == 0) ? 0 : longint'(state2[working][ch][b]);
        s = wrap24(u + ((GOERTZEL_C[b] * s1 + 8192) >>> 14) - s2);
        state2[working][ch][b] = int'(s1);
        state1[working][ch][b] = int'(s);
      end
    endfunction

    protected function void end_block();
      longint s1;
      longint s2;
      longint value;

      // Outputs of the finished buffer
      /* verilator unroll_disable */
      for (int b = 0; b < BANDS; b++) begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
          s1 = longint'(state1[working][ch][b]);
          s2 = longint'(state2[working][ch][b]);
          value = (s1 - ((GOERTZEL_C[b] * s2 + 16384) >>> 15)) >>> 5;
          finished_i.push_back(shortint'(sat16(value)));
          value = ((GOERTZEL_S[b] * s2 + 16384) >>> 15) >>> 5;
          finished_q.push_back(shortint'(sat16(value)));
        end
      end

      // Swap, keeping the new working buffer's old contents for drop_block
      spare1 = state1[1 - working];
      spare2 = state2[1 - working];
      working = 1 - working;
      index = 0;
      swap_open = 1'b1;
      sample_log.delete();
    endfunction

    function bit push_sample(int unsigned ch, shortint d);
      if (ch >= CHANNELS) begin
        $error("jackdaw_model: channel %0d out of range", ch);
        return 1'b0;
      end
      recurrence(int'(ch), d);

      if (ch == CHANNELS - 1) begin
        if (index == BLOCK - 1) begin
          end_block();
          return 1'b1;
        end
        index++;
      end

      if (swap_open)
        sample_log.push_back((int'(ch) << 16) | int'(unsigned'(d)));
      return 1'b0;
    endfunction

    // An overrun drops the block that ended last and keeps the working buffer.
    // The swap is undone and the samples since the block end are replayed,
    // which matters for a channel that missed index 0 of the new block.
    function void drop_block();
      int entry;
      int replay [$];

      if (finished_i.size() == 0) begin
        $error("jackdaw_model: overrun with no finished block queued");
        return;
      end
      repeat (BANDS * CHANNELS) begin
        void'(finished_i.pop_back());
        void'(finished_q.pop_back());
      end
      if (!swap_open)
        return;

      state1[working] = spare1;
      state2[working] = spare2;
      working = 1 - working;
      index = 0;
      swap_open = 1'b0;
      replay = sample_log;
      sample_log.delete();
      foreach (replay[k]) begin
        entry = replay[k];
        recurrence(entry >>> 16, shortint'(entry));
        if ((entry >>> 16) == CHANNELS - 1)
          index++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Rotation engine
    // ------------------------------------------------------------------------

    protected function bit angle(int b, int p, int q, output int c, output int s, output int double_angle);
      longint big_x;
      longint big_y;
      longint magnitude;
      int shift;
      int x;
      int y;
      int z;
      int next_x;

      c = 0;
      s = 0;
      double_angle = 0;
      big_x = (longint'(cov[b][0][q][q]) + longint'(cov[b][1][q][q]))
            - (longint'(cov[b][0][p][p]) + longint'(cov[b][1][p][p]));
      big_y = 2 * (longint'(cov[b][0][p][q]) + longint'(cov[b][1][p][q]));
      if (big_x < 0) begin
        big_x = -big_x;
        big_y = -big_y;
      end
      if (big_x == 0 && big_y == 0)
        return 1'b0;

      // Normalize to 16 bits
      magnitude = (big_y < 0) ? -big_y : big_y;
      if (big_x > magnitude)
        magnitude = big_x;
      shift = bitlen(magnitude) - 16;
      if (shift >= 0) begin
        x = int'(big_x >>> shift);
        y = int'(big_y >>> shift);
      end else begin
        x = int'(big_x <<< -shift);
        y = int'(big_y <<< -shift);
      end

      // Vectoring to the double angle
      z = 0;
      for (int i = 0; i < 16; i++) begin
        if (y >= 0) begin
          next_x = x + (y >>> i);
          y = y - (x >>> i);
          z = z + ATAN_TABLE[i];
        end else begin
          next_x = x - (y >>> i);
          y = y + (x >>> i);
          z = z - ATAN_TABLE[i];
        end
        x = next_x;
      end
      double_angle = z;
      if (z < ANGLE_MINIMUM && z > -ANGLE_MINIMUM) begin
        if (z >= ANGLE_MINIMUM_V2 || z <= -ANGLE_MINIMUM_V2)
          threshold_skip_count++;
        return 1'b0;
      end

      // Rotation to cosine and sine of the half angle
      x = CORDIC_START;
      y = 0;
      z = z >>> 1;
      for (int i = 0; i < 16; i++) begin
        if (z >= 0) begin
          next_x = x - (y >>> i);
          y = y + (x >>> i);
          z = z - ATAN_TABLE[i];
        end else begin
          next_x = x + (y >>> i);
          y = y - (x >>> i);
          z = z + ATAN_TABLE[i];
        end
        x = next_x;
      end
      c = int'(sat16(longint'(x)));
      s = int'(sat16(longint'(y)));
      return 1'b1;
    endfunction

    // Gram block of columns p and q as the entries of N - I in units of 2^-15
    protected function int gram(int b, int p, int q, output int e_pp, output int e_qq, output int e_pq);
      longint sum_pp;
      longint sum_qq;
      longint sum_pq;
      int     deviation;

      sum_pp = 0;
      sum_qq = 0;
      sum_pq = 0;
      for (int i = 0; i < CHANNELS; i++) begin
        sum_pp += longint'(vec[b][i][p]) * longint'(vec[b][i][p]);
        sum_qq += longint'(vec[b][i][q]) * longint'(vec[b][i][q]);
        sum_pq += longint'(vec[b][i][p]) * longint'(vec[b][i][q]);
      end
      e_pp = int'(sat12((64'sd1073741824 - sum_pp + 32768) >>> 16));
      e_qq = int'(sat12((64'sd1073741824 - sum_qq + 32768) >>> 16));
      e_pq = int'(sat12((32768 - sum_pq) >>> 16));

      deviation = (e_pp < 0) ? -e_pp : e_pp;
      if (e_qq > deviation || -e_qq > deviation)
        deviation = (e_qq < 0) ? -e_qq : e_qq;
      if (e_pq > deviation || -e_pq > deviation)
        deviation = (e_pq < 0) ? -e_pq : e_pq;
      return deviation;
    endfunction

    // Applies M = N R as V M and M^T A M. The coefficients are 17 bits and
    // are never clamped, because a diagonal one of 32768 or more is what
    // restores a shrunken column.
    protected function void rotate(int b, int p, int q, int c, int s, int e_pp, int e_qq, int e_pq);
      longint cosine;
      longint sine;
      longint m_pp;
      longint m_qp;
      longint m_pq;
      longint m_qq;
      longint a_p;
      longint a_q;
      longint rotated_p;
      longint rotated_q;
      longint r_pp;
      longint r_pq;
      longint r_qp;
      longint r_qq;

      cosine = longint'(c);
      sine = longint'(s);
      m_pp = cosine + ((longint'(e_pp) * cosine - longint'(e_pq) * sine + 16384) >>> 15);
      m_qp = -sine + ((longint'(e_pq) * cosine - longint'(e_qq) * sine + 16384) >>> 15);
      m_pq = sine + ((longint'(e_pp) * sine + longint'(e_pq) * cosine + 16384) >>> 15);
      m_qq = cosine + ((longint'(e_pq) * sine + longint'(e_qq) * cosine + 16384) >>> 15);

      // Both class matrices
      /* verilator unroll_disable */
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < CHANNELS; j++) begin
          if (j != p && j != q) begin
            a_p = longint'(cov[b][k][p][j]);
            a_q = longint'(cov[b][k][q][j]);
            rotated_p = sat32((m_pp * a_p + m_qp * a_q + 16384) >>> 15);
            rotated_q = sat32((m_pq * a_p + m_qq * a_q + 16384) >>> 15);
            cov[b][k][p][j] = int'(rotated_p);
            cov[b][k][j][p] = int'(rotated_p);
            cov[b][k][q][j] = int'(rotated_q);
            cov[b][k][j][q] = int'(rotated_q);
          end
        end

        // 2x2 block
        r_pp = sat32((m_pp * cov[b][k][p][p] + m_qp * cov[b][k][q][p] + 16384) >>> 15);
        r_pq = sat32((m_pp * cov[b][k][p][q] + m_qp * cov[b][k][q][q] + 16384) >>> 15);
        r_qp = sat32((m_pq * cov[b][k][p][p] + m_qq * cov[b][k][q][p] + 16384) >>> 15);
        r_qq = sat32((m_pq * cov[b][k][p][q] + m_qq * cov[b][k][q][q] + 16384) >>> 15);
        cov[b][k][p][p] = int'(sat32((m_pp * r_pp + m_qp * r_pq + 16384) >>> 15));
        cov[b][k][p][q] = int'(sat32((m_pq * r_pp + m_qq * r_pq + 16384) >>> 15));
        cov[b][k][q][p] = cov[b][k][p][q];
        cov[b][k][q][q] = int'(sat32((m_pq * r_qp + m_qq * r_qq + 16384) >>> 15));
      end

      // Eigenvector columns p and q
      for (int i = 0; i < CHANNELS; i++) begin
        a_p = longint'(vec[b][i][p]);
        a_q = longint'(vec[b][i][q]);
        vec[b][i][p] = shortint'(sat16((m_pp * a_p + m_qp * a_q + 16384) >>> 15));
        vec[b][i][q] = shortint'(sat16((m_pq * a_p + m_qq * a_q + 16384) >>> 15));
      end
    endfunction

    protected function void step();
      int b;
      int p;
      int q;
      int pair;
      int c;
      int s;
      int double_angle;
      int e_pp;
      int e_qq;
      int e_pq;
      int deviation;
      bit rotation;
      bit wrote;

      b = int'(step_count % 64'(BANDS));
      pair = int'((step_count / 64'(BANDS)) % 64'(PAIRS));
      p = pair_p[pair];
      q = pair_q[pair];
      rotation = angle(b, p, q, c, s, double_angle);
      deviation = gram(b, p, q, e_pp, e_qq, e_pq);

      // Rotation with its correction, correction alone, or skip
      wrote = 1'b1;
      if (rotation) begin
        if (double_angle > angle_peak[b])
          angle_peak[b] = double_angle;
        if (-double_angle > angle_peak[b])
          angle_peak[b] = -double_angle;
      end else if (deviation >= DEVIATION_MIN) begin
        c = ONE_Q15;
        s = 0;
        correction_count++;
        band_correction_count[b]++;
      end else begin
        wrote = 1'b0;
      end
      if (wrote) begin
        rotate(b, p, q, c, s, e_pp, e_qq, e_pq);
        rotation_count++;
        band_rotation_count[b]++;
      end
      step_count++;

      // Writing steps of one band in successive steps of that band, with
      // every step of the other bands between them skipped
      if (wrote && b == int'(alone_band) && alone_count > 0) begin
        alone_count++;
        alone_follows[b]++;
      end else if (wrote) begin
        alone_band = b;
        alone_count = 1;
      end else if (b == int'(alone_band)) begin
        alone_count = 0;
      end
      if (alone_count > alone_longest[alone_band])
        alone_longest[alone_band] = alone_count;
    endfunction

    // ------------------------------------------------------------------------
    // Step budget
    // ------------------------------------------------------------------------

    // Steps while the allowance lasts, at most the limit given
    function int unsigned run_steps(int unsigned limit);
      int unsigned count;
      count = 0;
      while (count < limit && !resting()) begin
        step();
        if (budget_loaded != 0) begin
          allowance--;
          if (allowance == 0)
            spent_count++;
        end
        count++;
      end
      return count;
    endfunction

    function bit resting();
      return budget_loaded != 0 && allowance == 0;
    endfunction

    // Steps that the allowance still permits, all ones with a budget of 0
    function int unsigned steps_left();
      if (budget_loaded == 0)
        return 32'hffffffff;
      return allowance;
    endfunction

    function int unsigned loaded_budget();
      return budget_loaded;
    endfunction

    // Allowances spent since the core reset. The chip's count of rests can be
    // lower, by the jobs that arrive while the last steps are in flight.
    function int unsigned allowances_spent();
      return spent_count;
    endfunction

    // ------------------------------------------------------------------------
    // Block-end job
    // ------------------------------------------------------------------------

    protected function void project(int b);
      longint sum_i;
      longint sum_q;
      /* verilator unroll_disable */
      for (int j = 0; j < CHANNELS; j++) begin
        sum_i = 0;
        sum_q = 0;
        for (int i = 0; i < CHANNELS; i++) begin
          sum_i += longint'(vec[b][i][j]) * longint'(x_i[b][i]);
          sum_q += longint'(vec[b][i][j]) * longint'(x_q[b][i]);
        end
        y_i[j] = sat16((sum_i + 65536) >>> 17);
        y_q[j] = sat16((sum_q + 65536) >>> 17);
      end
    endfunction

    protected function void update(int b, int label, longint forget);
      longint entry;
      longint product;
      /* verilator unroll_disable */
      for (int i = 0; i < CHANNELS; i++) begin
        for (int j = 0; j < CHANNELS; j++) begin
          entry = longint'(cov[b][label][i][j]);
          product = y_i[i] * y_i[j];
          entry = entry - ((entry * forget + 32768) >>> 16) + ((product * forget + 32768) >>> 16);
          cov[b][label][i][j] = int'(sat32(entry));
        end
      end
    endfunction

    // Insertion sort by falling d, so that equal values keep the lower index first
    protected function void choose_filters(int b);
      longint gap [CHANNELS];
      int     order [CHANNELS];
      int     slot;
      /* verilator unroll_disable */
      for (int i = 0; i < CHANNELS; i++) begin
        gap[i] = longint'(cov[b][0][i][i]) - longint'(cov[b][1][i][i]);
        slot = i;
        while (slot > 0 && gap[order[slot - 1]] < gap[i]) begin
          order[slot] = order[slot - 1];
          slot--;
        end
        order[slot] = i;
      end
      chosen[0] = order[0];
      chosen[1] = order[1];
      chosen[2] = order[CHANNELS - 1];
      chosen[3] = order[CHANNELS - 2];
    endfunction

    function logic [9:0] run_job(int unsigned job_steps, jackdaw_cfg_t cfg);
      int unsigned distance;
      int          label;
      longint      power;
      longint      raw;
      longint      score;
      logic [7:0]  score_byte;
      bit          decision;
      bit          irq;

      // Steps up to the latched count, which wraps at 32 bits
      distance = job_steps - step_count[31:0];
      if (distance[31])
        $error("jackdaw_model: job at step %0d, model already at %0d", job_steps, step_count[31:0]);
      else if (run_steps(distance) != distance)
        $error("jackdaw_model: job at step %0d, beyond the allowance that ends at step %0d", job_steps,
               step_count[31:0]);

      // Oldest finished block
      if (finished_i.size() == 0) begin
        $error("jackdaw_model: job with no finished block queued");
        return 10'b0;
      end
      /* verilator unroll_disable */
      for (int b = 0; b < BANDS; b++) begin
        for (int ch = 0; ch < CHANNELS; ch++) begin
          x_i[b][ch] = finished_i.pop_front();
          x_q[b][ch] = finished_q.pop_front();
        end
      end

      // Bands in turn
      label = int'(cfg.label[1:0]);
      /* verilator unroll_disable */
      for (int b = 0; b < BANDS; b++) begin
        project(b);
        if (label == 0 || label == 1)
          update(b, label, longint'(cfg.forget[15:0]));
        choose_filters(b);
        for (int k = 0; k < FILTERS; k++) begin
          power = y_i[chosen[k]] * y_i[chosen[k]] + y_q[chosen[k]] * y_q[chosen[k]];
          feature[FILTERS * b + k] = power_code(power);
        end
      end

      // Discriminant and bias
      raw = 0;
      for (int k = 0; k < FEATURES; k++)
        raw += longint'(cfg.weight[k]) * longint'(feature[k]);
      raw_sum = int'(raw);
      score = raw - (longint'(mean) >>> 8);
      if (cfg.adapt)
        mean = int'(wrap32(longint'(mean) + ((256 * raw - longint'(mean)) >>> cfg.kb[3:0])));

      // Decision word
      score_byte = 8'(sat8(score >>> cfg.ks[3:0]));
      decision = (score > 0);
      irq = cfg.irq_en && (decision != last_decision);
      last_decision = decision;

      load_allowance(cfg.budget);
      return {irq, decision, score_byte};
    endfunction

    // ------------------------------------------------------------------------
    // Counters and debug access
    // ------------------------------------------------------------------------

    function int unsigned steps();
      return step_count[31:0];
    endfunction

    // Writing steps, corrections alone included
    function int unsigned rotations();
      return rotation_count;
    endfunction

    function int unsigned band_rotations(int band);
      return band_rotation_count[band];
    endfunction

    // Longest run of writing steps of the band while the other bands skipped
    function int unsigned longest_alone(int band);
      return alone_longest[band];
    endfunction

    // Writing steps of the band that follow its previous step's write, with
    // the other bands skipping in between
    function int unsigned follows_alone(int band);
      return alone_follows[band];
    endfunction

    // Correction-only steps
    function int unsigned corrections();
      return correction_count;
    endfunction

    // Steps without a rotation whose angle a version 2 chip would have applied
    function int unsigned threshold_skips();
      return threshold_skip_count;
    endfunction

    function int unsigned band_corrections(int band);
      return band_correction_count[band];
    endfunction

    // Largest double angle |Z| of a rotation since the init pass or the
    // last clear, in units of 2^-16 rad
    function int largest_angle(int band);
      return angle_peak[band];
    endfunction

    function void clear_largest_angle();
      for (int b = 0; b < BANDS; b++)
        angle_peak[b] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Orthogonality of V
    // ------------------------------------------------------------------------

    function int pair_deviation(int band, int p, int q);
      int e_pp;
      int e_qq;
      int e_pq;
      return gram(band, p, q, e_pp, e_qq, e_pq);
    endfunction

    // Largest deviation over the 496 pairs of the band
    function int largest_deviation(int band);
      int deviation;
      int largest;
      largest = 0;
      /* verilator unroll_disable */
      for (int pair = 0; pair < PAIRS; pair++) begin
        deviation = pair_deviation(band, pair_p[pair], pair_q[pair]);
        if (deviation > largest)
          largest = deviation;
      end
      return largest;
    endfunction

    // Largest element of |V^T V - I| of the band, in units of 2^-30
    function longint orthogonality_error(int band);
      longint sum;
      longint largest;
      largest = 0;
      /* verilator unroll_disable */
      for (int p = 0; p < CHANNELS; p++) begin
        for (int q = p; q < CHANNELS; q++) begin
          sum = 0;
          for (int i = 0; i < CHANNELS; i++)
            sum += longint'(vec[band][i][p]) * longint'(vec[band][i][q]);
          if (p == q)
            sum -= 64'sd1073741824;
          if (sum < 0)
            sum = -sum;
          if (sum > largest)
            largest = sum;
        end
      end
      return largest;
    endfunction

    // ------------------------------------------------------------------------
    // Matrices and job values
    // ------------------------------------------------------------------------

    function int get_a(int band, int cls, int i, int j);
      return cov[band][cls][i][j];
    endfunction

    function shortint get_v(int band, int i, int j);
      return vec[band][i][j];
    endfunction

    // In-phase input xi of the last job
    function shortint last_input(int band, int ch);
      return x_i[band][ch];
    endfunction

    function int unsigned last_features(int k);
      return feature[k];
    endfunction

    function int last_raw();
      return raw_sum;
    endfunction

    function int get_mean();
      return mean;
    endfunction

  endclass

endpackage
