diff -ruN a/model/drift_tb.sv b/model/drift_tb.sv
--- a/model/drift_tb.sv
+++ b/model/drift_tb.sv
@@ -89,8 +89,11 @@
   // makes only ever need small angles. The leak follows a slow sine over the
   // run and stays off while the matrices fill, because the diagonal entries
   // cross then.
-  localparam real LEAK        = 0.002;
   localparam real LEAK_PERIOD = 250.0;
+
+  // The leak puts the double angles of the small-angle run between the
+  // angle threshold and about three times it (+leak overrides it)
+  real leak_share = 0.004;
   localparam int  GROUP       = CHANNELS / BANDS;
 
   function automatic void feed_cycle(jackdaw_model model, int block, int count);
@@ -101,7 +104,7 @@
     int  member;
     real value;
 
-    leak = (count > 0) ? LEAK * $sin(2.0 * PI * count / LEAK_PERIOD) : 0.0;
+    leak = (count > 0) ? leak_share * $sin(2.0 * PI * count / LEAK_PERIOD) : 0.0;
     for (int j = 0; j < GROUP; j++)
       level[j] = 12000.0 * $pow(2.5, real'(j) / real'(GROUP - 1));
     active = block % GROUP;
@@ -341,7 +344,10 @@
     int           idle_peak;
     int           pair_dev;
     bit           intact;
+    int unsigned  warm_rotations = 0;
 
+    if (!$value$plusargs("leak=%f", leak_share))
+      leak_share = 0.004;
     if (!$value$plusargs("run=%s", name))
       name = "main";
     if (!$value$plusargs("steps=%d", steps_per_block))
@@ -392,6 +398,7 @@
         $display("drift: %s warm-up of %0d blocks: largest double angle %0d, correction-only steps %0d",
                  name, warm, largest_angle(model), model.corrections());
         model.clear_largest_angle();
+        warm_rotations = model.rotations() - model.corrections();
       end
 
       // Labels alternate in runs of four blocks. The label run then holds 0,
@@ -471,6 +478,9 @@
     verdict = (ortho_peak <= WORST_BOUND) ? "within" : "EXCEEDED";
     $display("drift: %s V^T V - I %.3e against the worst-case bound %.3e: %s", name, ortho_peak,
              WORST_BOUND, verdict);
+    if (name == "small" && model.rotations() - model.corrections() <= warm_rotations) begin
+      $error("drift: small applied no rotation after the warm-up, so it tests no small angle");
+    end
     if (ortho_peak > WORST_BOUND)
       $error("drift: %s V^T V - I exceeds the worst-case bound", name);
     $finish;
diff -ruN a/model/jackdaw_model.sv b/model/jackdaw_model.sv
--- a/model/jackdaw_model.sv
+++ b/model/jackdaw_model.sv
@@ -35,7 +35,8 @@
                                         16,     8,     4,    2};
 
   localparam int CORDIC_START  = 19898;
-  localparam int ANGLE_MINIMUM = 64;
+  localparam int ANGLE_MINIMUM = 512;
+  localparam int ANGLE_MINIMUM_V2 = 64;
   localparam int UNITY_Q15     = 32767;
   localparam int ONE_Q15       = 32768;
   localparam int DEVIATION_MIN = 8;
@@ -128,6 +129,7 @@
     protected int unsigned     rotation_count;
     protected int unsigned     band_rotation_count [BANDS];
     protected int unsigned     correction_count;
+    protected int unsigned     threshold_skip_count;
     protected int unsigned     band_correction_count [BANDS];
     protected int              angle_peak [BANDS];
     protected int unsigned     alone_band;
@@ -205,6 +207,7 @@
       step_count = 0;
       rotation_count = 0;
       correction_count = 0;
+      threshold_skip_count = 0;
       alone_band = 0;
       alone_count = 0;
       for (int b = 0; b < BANDS; b++) begin
@@ -381,8 +384,11 @@
         x = next_x;
       end
       double_angle = z;
-      if (z < ANGLE_MINIMUM && z > -ANGLE_MINIMUM)
+      if (z < ANGLE_MINIMUM && z > -ANGLE_MINIMUM) begin
+        if (z >= ANGLE_MINIMUM_V2 || z <= -ANGLE_MINIMUM_V2)
+          threshold_skip_count++;
         return 1'b0;
+      end
 
       // Rotation to cosine and sine of the half angle
       x = CORDIC_START;
@@ -703,6 +709,11 @@
       return correction_count;
     endfunction
 
+    // Steps without a rotation whose angle a version 2 chip would have applied
+    function int unsigned threshold_skips();
+      return threshold_skip_count;
+    endfunction
+
     function int unsigned band_corrections(int band);
       return band_correction_count[band];
     endfunction
diff -ruN a/model/threshold_tb.sv b/model/threshold_tb.sv
--- a/model/threshold_tb.sv
+++ b/model/threshold_tb.sv
@@ -0,0 +1,101 @@
+// ============================================================================
+// threshold_tb.sv   filter choice beside the angle threshold
+// ============================================================================
+
+module threshold_tb;
+
+  import jackdaw_model_pkg::*;
+
+  // The model with its matrices set directly
+  class threshold_model extends jackdaw_model;
+
+    function void clear_matrices();
+      for (int b = 0; b < BANDS; b++)
+        for (int i = 0; i < CHANNELS; i++)
+          for (int j = 0; j < CHANNELS; j++) begin
+            cov[b][0][i][j] = 0;
+            cov[b][1][i][j] = 0;
+            vec[b][i][j] = (i == j) ? shortint'(UNITY_Q15) : 16'sd0;
+          end
+    endfunction
+
+    function void set_class(int cls, real pp, real qq, real pq);
+      cov[0][cls][0][0] = $rtoi(pp);
+      cov[0][cls][1][1] = $rtoi(qq);
+      cov[0][cls][0][1] = $rtoi(pq);
+      cov[0][cls][1][0] = $rtoi(pq);
+    endfunction
+
+    function void sweep();
+      repeat (BANDS * PAIRS)
+        step();
+    endfunction
+
+    function int last_chosen();
+      choose_filters(0);
+      return chosen[2];
+    endfunction
+
+  endclass
+
+  // ==========================================================================
+  // Case of review D1
+  // ==========================================================================
+
+  // Filters 0 and 1 of band 0 hold class powers of 1.00e8 and 1.10e8, and
+  // 1.0e9 each, with cross terms of +2e8 and -2e8, so that their sum is
+  // diagonal and d(0) = -1.0e7 is the most negative. V = I lags that basis
+  // by the angle given. After one sweep filter 0 must still be the last
+  // filter chosen, whether the pair rotated or stayed below the threshold.
+  localparam real CLASS0_PP = 1.00e8;
+  localparam real CLASS1_PP = 1.10e8;
+  localparam real BOTH_QQ   = 1.0e9;
+  localparam real CROSS     = 2.0e8;
+
+  function automatic void lagged(real pp, real qq, real pq, real angle, output real lag_pp,
+                                 output real lag_qq, output real lag_pq);
+    real c;
+    real s;
+    c = $cos(angle);
+    s = $sin(angle);
+    lag_pp = c * c * pp - 2.0 * c * s * pq + s * s * qq;
+    lag_qq = s * s * pp + 2.0 * c * s * pq + c * c * qq;
+    lag_pq = c * s * (pp - qq) + (c * c - s * s) * pq;
+  endfunction
+
+  initial begin : run
+    threshold_model model;
+    real            angles [4];
+    real            pp;
+    real            qq;
+    real            pq;
+    int             d0;
+    int             last;
+    int             failures;
+
+    // Double angles of about 2037, 1000, 520 and 480 units of 2^-16 rad
+    angles = '{-0.01554, -0.00763, -0.00397, -0.00366};
+    failures = 0;
+    foreach (angles[k]) begin
+      model = new();
+      model.clear_matrices();
+      lagged(CLASS0_PP, BOTH_QQ, CROSS, angles[k], pp, qq, pq);
+      model.set_class(0, pp, qq, pq);
+      lagged(CLASS1_PP, BOTH_QQ, -CROSS, angles[k], pp, qq, pq);
+      model.set_class(1, pp, qq, pq);
+      model.sweep();
+      d0 = model.get_a(0, 0, 0, 0) - model.get_a(0, 1, 0, 0);
+      last = model.last_chosen();
+      $display("threshold: lag %.5f rad: %0d writing steps, d(0) %0d, last filter chosen %0d",
+               angles[k], model.rotations(), d0, last);
+      if (d0 >= 0 || last != 0) begin
+        $error("threshold: lag %.5f rad turns the sign of d(0) or the choice of filter 0", angles[k]);
+        failures++;
+      end
+    end
+    if (failures == 0)
+      $display("threshold: PASS");
+    $finish;
+  end
+
+endmodule
diff -ruN a/rtl/ring_regs.sv b/rtl/ring_regs.sv
--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -47,7 +47,7 @@
   localparam logic [7:0] ADDR_BLOCKS     = 8'h14;
   localparam logic [7:0] ADDR_DECISION   = 8'h15;
 
-  localparam logic [31:0] CAPABILITY = {8'd2, 8'd4, 8'd32, 8'(LANES)};
+  localparam logic [31:0] CAPABILITY = {8'd3, 8'd4, 8'd32, 8'(LANES)};
 
   logic [3:0]       control;
   logic [1:0]       label;
diff -ruN a/rtl/rot_cordic.sv b/rtl/rot_cordic.sv
--- a/rtl/rot_cordic.sv
+++ b/rtl/rot_cordic.sv
@@ -34,6 +34,10 @@
     FINISH
   } state_t;
 
+  // A double angle below this skips the step. Smaller rotations move the
+  // small entries of a class matrix by less than their rounding.
+  localparam logic signed [19:0] ANGLE_MINIMUM = 20'sd512;
+
   state_t      state;
   logic        zero_pair;
   logic        mode_rotate;
@@ -291,7 +295,7 @@
     end
   end
 
-  assign small_angle = (z > -20'sd64) && (z < 20'sd64);
+  assign small_angle = (z > -ANGLE_MINIMUM) && (z < ANGLE_MINIMUM);
 
   assign iter_en = (state == PREPARE && count == 4'd2) || (state == VECTOR) || (state == ROTATE)
                  || (state == FINISH && !mode_rotate && !small_angle);
diff -ruN a/tb/jackdaw_tb.sv b/tb/jackdaw_tb.sv
--- a/tb/jackdaw_tb.sv
+++ b/tb/jackdaw_tb.sv
@@ -2318,6 +2318,13 @@
     for (int b = 0; b < 4; b++)
       check(model.band_corrections(b) > 0,
             $sformatf("bench: no step of band %0d applied the correction alone", b));
+
+    // A version 2 chip rotates at a double angle of 64 and more, so the
+    // ROTATIONS checks above fail on it once the model skips such a step
+    check(model.threshold_skips() > 0,
+          "bench: no step of the run had a double angle between 64 and the angle threshold");
+    note($sformatf("%0d steps skipped with a double angle between 64 and the angle threshold",
+                   model.threshold_skips()));
     note($sformatf("%0d steps with the correction alone among %0d writing steps, largest pair deviation by band %0d %0d %0d %0d",
                    model.corrections(), model.rotations(), model.largest_deviation(0),
                    model.largest_deviation(1), model.largest_deviation(2), model.largest_deviation(3)));
diff -ruN a/tb/jackdaw_tb_pkg.sv b/tb/jackdaw_tb_pkg.sv
--- a/tb/jackdaw_tb_pkg.sv
+++ b/tb/jackdaw_tb_pkg.sv
@@ -45,7 +45,7 @@
   localparam bit [31:0] RESET_SCORE   = 32'h0000_0804;
 
   // CAPABILITY bits 31:24
-  localparam bit [7:0]  CAPABILITY_VERSION = 8'h02;
+  localparam bit [7:0]  CAPABILITY_VERSION = 8'h03;
 
   // TAP
   localparam bit [3:0]  IR_IDCODE     = 4'b0001;
