// ============================================================================
// threshold_tb.sv   filter choice beside the angle threshold
// ============================================================================

module threshold_tb;

  import jackdaw_model_pkg::*;

  // The model with its matrices set directly
  class threshold_model extends jackdaw_model;

    function void clear_matrices();
      for (int b = 0; b < BANDS; b++)
        for (int i = 0; i < CHANNELS; i++)
          for (int j = 0; j < CHANNELS; j++) begin
            cov[b][0][i][j] = 0;
            cov[b][1][i][j] = 0;
            vec[b][i][j] = (i == j) ? shortint'(UNITY_Q15) : 16'sd0;
          end
    endfunction

    function void set_class(int cls, real pp, real qq, real pq);
      cov[0][cls][0][0] = $rtoi(pp);
      cov[0][cls][1][1] = $rtoi(qq);
      cov[0][cls][0][1] = $rtoi(pq);
      cov[0][cls][1][0] = $rtoi(pq);
    endfunction

    function void sweep();
      repeat (BANDS * PAIRS)
        step();
    endfunction

    function int last_chosen();
      choose_filters(0);
      return chosen[2];
    endfunction

  endclass

  // ==========================================================================
  // Case of review D1
  // ==========================================================================

  // Filters 0 and 1 of band 0 hold class powers of 1.00e8 and 1.10e8, and
  // 1.0e9 each, with cross terms of +2e8 and -2e8, so that their sum is
  // diagonal and d(0) = -1.0e7 is the most negative. V = I lags that basis
  // by the angle given. After one sweep filter 0 must still be the last
  // filter chosen, whether the pair rotated or stayed below the threshold.
  localparam real CLASS0_PP = 1.00e8;
  localparam real CLASS1_PP = 1.10e8;
  localparam real BOTH_QQ   = 1.0e9;
  localparam real CROSS     = 2.0e8;

  function automatic void lagged(real pp, real qq, real pq, real angle, output real lag_pp,
                                 output real lag_qq, output real lag_pq);
    real c;
    real s;
    c = $cos(angle);
    s = $sin(angle);
    lag_pp = c * c * pp - 2.0 * c * s * pq + s * s * qq;
    lag_qq = s * s * pp + 2.0 * c * s * pq + c * c * qq;
    lag_pq = c * s * (pp - qq) + (c * c - s * s) * pq;
  endfunction

  initial begin : run
    threshold_model model;
    real            angles [4];
    real            pp;
    real            qq;
    real            pq;
    int             d0;
    int             last;
    int             failures;

    // Double angles of about 2037, 1000, 520 and 480 units of 2^-16 rad
    angles = '{-0.01554, -0.00763, -0.00397, -0.00366};
    failures = 0;
    foreach (angles[k]) begin
      model = new();
      model.clear_matrices();
      lagged(CLASS0_PP, BOTH_QQ, CROSS, angles[k], pp, qq, pq);
      model.set_class(0, pp, qq, pq);
      lagged(CLASS1_PP, BOTH_QQ, -CROSS, angles[k], pp, qq, pq);
      model.set_class(1, pp, qq, pq);
      model.sweep();
      d0 = model.get_a(0, 0, 0, 0) - model.get_a(0, 1, 0, 0);
      last = model.last_chosen();
      $display("threshold: lag %.5f rad: %0d writing steps, d(0) %0d, last filter chosen %0d",
               angles[k], model.rotations(), d0, last);
      if (d0 >= 0 || last != 0) begin
        $error("threshold: lag %.5f rad turns the sign of d(0) or the choice of filter 0", angles[k]);
        failures++;
      end
    end
    if (failures == 0)
      $display("threshold: PASS");
    $finish;
  end

endmodule
