--- a/tb/cdcs_tb.sv
+++ b/tb/cdcs_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] WIN_TAPER = 12'h014;
   localparam logic [11:0] ID        = 12'h018;
 
-  localparam logic [31:0] ID_VALUE  = 32'hCDC5_0104;
+  localparam logic [31:0] ID_VALUE  = 32'hCDC5_0204;
 
   // CTRL bits
   localparam logic [31:0] START      = 32'h0000_0001;
@@ -316,6 +316,83 @@
   endtask
 
   // ==========================================================================
+  // Reference sets
+  // ==========================================================================
+
+  // Double-precision reference of each case in Q1.14 LSBs, one coefficient a
+  // line as real and imaginary part
+  real case_reference_re [CASES][COEFFICIENTS];
+  real case_reference_im [CASES][COEFFICIENTS];
+  real coef_error_max;
+  real bin0_error_max;
+  int  sets_measured;
+
+  task automatic load_reference(int index);
+    string path;
+    string line;
+    int    file;
+    int    lines;
+    int    found;
+    real   re;
+    real   im;
+
+    path = {case_folder, "/reference_", case_name[index], ".txt"};
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      fail({"cannot read ", path});
+      return;
+    end
+    lines = 0;
+    while (!$feof(file)) begin
+      line  = "";
+      found = $fgets(line, file);
+      if (found == 0 || line.len() == 0 || line[0] == "\n" || line[0] == "\r")
+        continue;
+      if (line.len() >= 2 && line.substr(0, 1) == "//")
+        continue;
+      found = $sscanf(line, "%f %f", re, im);
+      if (found != 2) begin
+        fail($sformatf("%s: coefficient %0d is not a real and an imaginary part", path, lines));
+        break;
+      end
+      if (lines < COEFFICIENTS) begin
+        case_reference_re[index][lines] = re;
+        case_reference_im[index][lines] = im;
+      end
+      lines++;
+    end
+    $fclose(file);
+    if (lines != COEFFICIENTS)
+      fail($sformatf("%s holds %0d coefficients, not %0d", path, lines, COEFFICIENTS));
+  endtask
+
+  function automatic real saturate(real value);
+    if (value > 32767.0)
+      return 32767.0;
+    if (value < -32768.0)
+      return -32768.0;
+    return value;
+  endfunction
+
+  function automatic real distance(logic [15:0] part, real reference);
+    real difference;
+    difference = real'($signed(part)) - saturate(reference);
+    return difference < 0.0 ? -difference : difference;
+  endfunction
+
+  // Error of a whole new set against the reference, as it leaves coef_data
+  function automatic void measure_coefficient(int k, logic [31:0] seen);
+    real error;
+    error = distance(seen[15:0], case_reference_re[fade_new][k]);
+    if (distance(seen[31:16], case_reference_im[fade_new][k]) > error)
+      error = distance(seen[31:16], case_reference_im[fade_new][k]);
+    if (error > coef_error_max)
+      coef_error_max = error;
+    if (k == 0 && error > bin0_error_max)
+      bin0_error_max = error;
+  endfunction
+
+  // ==========================================================================
   // Link model and equalizer
   // ==========================================================================
 
@@ -494,6 +571,8 @@
       k        = 16 * beat + i;
       expected = expected_coefficient(k);
       seen     = data[32 * i +: 32];
+      if (fade_step == STEPS)
+        measure_coefficient(k, seen);
       if (seen !== expected) begin
         fail($sformatf("%s step %0d beat %0d coefficient %0d: expected re %0d im %0d, got re %0d im %0d (old set %s)",
                        case_name[fade_new], fade_step, beat, k,
@@ -532,6 +611,8 @@
 
     if (beat == BEATS) begin
       last_beat_edge = dsp_cycle;
+      if (fade_step == STEPS)
+        sets_measured++;
       if (step_ready_high && int'(dsp_cycle) - step_first_cycle + 1 != BEATS)
         fail($sformatf("step %0d took %0d cycles with coef_ready high", fade_step, int'(dsp_cycle) - step_first_cycle + 1));
       if (measure_steps && step_ready_high && int'(dsp_cycle) - step_first_cycle + 1 > step_cycles_max)
@@ -2436,8 +2517,10 @@
 
     define_cases();
     check_case_list();
-    for (int i = 0; i < CASES; i++)
+    for (int i = 0; i < CASES; i++) begin
       load_case(i);
+      load_reference(i);
+    end
 
     // Clocks: clk_dsp from +period_ns, hclk at 400 MHz, unrelated phases
     if (test == "scan_clock") begin
@@ -2514,6 +2597,11 @@
     hclk_cycles(10);
     note($sformatf("%0d fades, %0d steps and %0d beats checked", fades_done, steps_done, beats_done));
     note($sformatf("coef_data held between fades %0d times", holds_checked));
+    if (sets_measured > 0) begin
+      note($sformatf("whole sets measured against the reference: %0d", sets_measured));
+      $display("FIGURE coef_error_lsb %0.6f", coef_error_max);
+      $display("FIGURE bin0_error_lsb %0.6f", bin0_error_max);
+    end
     hold_close();
     if (pending.size() != 0 || link_state != LINK_IDLE)
       fail("the run ended with an update or fade outstanding");
