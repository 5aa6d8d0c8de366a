--- a/design.json
+++ b/design.json
@@ -43,6 +43,7 @@
       "+test=extreme",
       "+test=inl",
       "+test=step_products",
+      "+test=narrow",
       "+test=transmit",
       "+test=reset_core",
       "+test=reset_dfe",
--- a/tb/pec_tb.sv
+++ b/tb/pec_tb.sv
@@ -22,6 +22,7 @@
   localparam int LOG_EDGES = 1 << 16;
   localparam int WATCHDOG_CYCLES = 400000;
   localparam logic [74:0] IDLE_WORD = {3'b111, 72'd0};
+  localparam int NARROW_CODES = 16;                     // shortest corrected pulse that is sent
 
   // DESIGN
   logic        clk_core;
@@ -125,6 +126,7 @@
       "extreme":       run_single("extreme", "R2 R6 C6");
       "inl":           run_single("inl", "R5 C2 C6");
       "step_products": run_single("step_products", "phase step products");
+      "narrow":        run_single("narrow", "narrow pulse");
       "transmit":      run_transmit();
       "reset_core":    run_reset_alone(1'b1);
       "reset_dfe":     run_reset_alone(1'b0);
--- a/tb/pec_tb_model.svh
+++ b/tb/pec_tb_model.svh
@@ -114,6 +114,15 @@
     return ring_core_low[ring(e - CORE_RESET_DELAY)];
   endfunction
 
+  // corrected width, slot bits included
+  function automatic int pulse_width(logic [74:0] word, int k);
+    return int'(word[24 * k + 12 +: 12]) - int'(word[24 * k +: 12]);
+  endfunction
+
+  function automatic bit narrow_sent(logic [74:0] word, int k);
+    return !word[72 + k] && pulse_width(word, k) < NARROW_CODES;
+  endfunction
+
   function automatic logic [74:0] lane_mask(logic [74:0] word, logic [2:0] enable);
     for (int k = 0; k < 3; k++) begin
       if (!enable[k]) begin
@@ -323,6 +332,9 @@
     for (int k = 0; k < 3; k++) begin
       if (!seen[72 + k] && (seen[24 * k + 10 +: 2] == 2'd3 || seen[24 * k + 22 +: 2] == 2'd3))
         fail($sformatf("C6: lane %0d sends slot code 3 at cycle %0d: %h", k, o, seen));
+      if (narrow_sent(seen, k))
+        fail($sformatf("narrow pulse: lane %0d sends a pulse of %0d codes (rise %h, fall %h) at cycle %0d", k,
+                       pulse_width(seen, k), seen[24 * k +: 12], seen[24 * k + 12 +: 12], o));
     end
     for (int x = h - 1; x <= o; x++)
       if (core_reset_at(x))
@@ -511,7 +523,7 @@
   endtask
 
   task automatic load_case(int case_id, string name, string tag);
-    string base = {"tests/cases/", name};
+    string base = {"build/eco/src/tests/cases/", name};
     string expected_file;
     int count;
     case_name[case_id] = name;
@@ -554,6 +566,10 @@
     for (int i = 0; i < 2 * count; i++) begin
       if (file_words[i + 1] != first_words[i + 1] || $isunknown(file_words[i + 1]) || file_words[i + 1][75])
         fail($sformatf("bench: %s line %0d missing or not a 75-bit word", expected_file, i + 1));
+      for (int k = 0; k < 3; k++)
+        if (narrow_sent(file_words[i + 1][74:0], k))
+          fail($sformatf("bench: %s line %0d sends a pulse narrower than %0d codes on lane %0d", expected_file, i + 1,
+                         NARROW_CODES, k));
       word_store[case_id * MAX_WORDS + i] = file_words[i + 1][74:0];
     end
   endtask
