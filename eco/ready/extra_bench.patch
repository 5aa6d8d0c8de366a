diff --git a/tests/pec_extra_tb.sv b/tests/pec_extra_tb.sv
--- a/tests/pec_extra_tb.sv
+++ b/tests/pec_extra_tb.sv
@@ -157,6 +157,14 @@ module pec_extra_tb #(
                      {edge_suppress, edge_code}, scan_edges, IDLE_WORD));
   endtask
 
+  // TREADY a moment after a reset port changes, before the next scan_clk edge.
+  task automatic expect_ready_now(logic ready, string what);
+    #(SCAN_PERIOD_NS / 16.0);
+    if (s_axis_tready !== ready)
+      fail($sformatf("test mode: %s, TREADY %b before scan_clk edge %0d, expected %b", what, s_axis_tready,
+                     scan_edges + 1, ready));
+  endtask
+
   // Counts from the change of a reset port to the edge after which TREADY takes its new value.
   task automatic scan_transition(int edges, logic level, string what);
     for (int edge_index = 1; edge_index <= edges; edge_index++)
@@ -188,7 +196,9 @@ module pec_extra_tb #(
 
     // assertion and release of the core port alone, then the dfe port alone
     rst_core_n = 1'b0;
-    scan_transition(CORE_ASSERT_EDGES, 1'b1, "core reset asserted");
+    expect_ready_now(1'b0, "core reset port low");
+    repeat (CORE_ASSERT_EDGES)
+      scan_expect(1'b0, "core reset asserted");
     for (int edge_index = CORE_ASSERT_EDGES + 1; edge_index <= 8; edge_index++) begin
       scan_expect(1'b0, "core reset held");
       if (edge_index >= OUTPUT_RESET_EDGES)
@@ -199,21 +209,25 @@ module pec_extra_tb #(
     expect_idle_word("after the core reset");
 
     rst_dfe_n = 1'b0;
-    scan_transition(DFE_ASSERT_EDGES, 1'b1, "dfe reset asserted");
+    expect_ready_now(1'b0, "dfe reset port low");
+    repeat (DFE_ASSERT_EDGES)
+      scan_expect(1'b0, "dfe reset asserted");
     repeat (6)
       scan_expect(1'b0, "dfe reset held");
     rst_dfe_n = 1'b1;
     scan_transition(DFE_RELEASE_EDGES, 1'b0, "dfe reset released");
 
     // scan_clk stopped: the functional clocks must not clock the design in test mode
+    // The ports hold TREADY low by themselves, so the register is read once they are high again.
     rst_core_n = 1'b0;
     rst_dfe_n = 1'b0;
     step(40);
-    if (s_axis_tready !== 1'b1)
-      fail("test mode: TREADY fell with scan_clk stopped, so a functional clock reaches the design");
+    expect_ready_now(1'b0, "reset ports low with scan_clk stopped");
     rst_core_n = 1'b1;
     rst_dfe_n = 1'b1;
     step(2);
+    if (s_axis_tready !== 1'b1)
+      fail("test mode: the TREADY register fell with scan_clk stopped, so a functional clock reaches the design");
     repeat (4)
       scan_expect(1'b1, "resets pulsed while scan_clk was stopped");
 
