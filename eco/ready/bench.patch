diff --git a/tb/pec_tb_model.svh b/tb/pec_tb_model.svh
--- a/tb/pec_tb_model.svh
+++ b/tb/pec_tb_model.svh
@@ -291,13 +291,20 @@
   endfunction
 
   // TREADY
-  // The register sampled at dfe edge d was loaded at d - 2 from the reset stages: dfe
-  // request and dfe functional reset from the pin samples at d - 6 and d - 8, core
-  // request, delay flops and functional reset from the pin samples at d - 7 .. d - 4.
+  // Either reset port pulls TREADY low without a clock edge, so a port sampled low at d
+  // must see it low, from the first edge on and whatever the register holds. With both
+  // ports high, the register sampled at dfe edge d was loaded at d - 2 from the reset
+  // stages: dfe request and dfe functional reset from the pin samples at d - 6 and d - 8,
+  // core request, delay flops and functional reset from the pin samples at d - 7 .. d - 4.
   // It is low exactly while one of them is set, so no transfer completes once a request
   // is synchronized and the stream never stalls outside reset.
   function automatic void check_tready(int d);
     bit low_due = 1'b0;
+    if (ring_core_low[ring(d)] || ring_dfe_low[ring(d)]) begin
+      if (s_axis_tready !== 1'b0)
+        fail($sformatf("R4 C4: TREADY %b at cycle %0d while a reset port is low, a transfer could complete", s_axis_tready, d));
+      return;
+    end
     if (first_assert < 0 || d < ((first_assert == 0) ? 8 : first_assert + 1))
       return;
     if (ring_dfe_low[ring(d - 6)] || ring_dfe_low[ring(d - 8)])
