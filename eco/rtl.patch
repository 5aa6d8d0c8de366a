--- a/rtl/pec_output.sv
+++ b/rtl/pec_output.sv
@@ -11,14 +11,28 @@
   output logic [2:0]       edge_suppress
 );
 
+  // Release 1.1: a pulse whose corrected fall lies less than this many fine codes after its
+  // corrected rise (crossed codes included) is suppressed.
+  localparam logic [12:0] NARROW_CODES = 13'd16;
+
+  logic [2:0]  narrow;
   logic [2:0]  suppress_next;
   logic [71:0] code_next;
 
+  // NARROW AND CROSSED PULSES
+  // fall - rise < 16 on the 12-bit positions {slot, fine}, written as a compare against the
+  // rise plus the constant so that neither side can wrap in 13 bits.
+  always_comb begin
+    for (int lane = 0; lane < 3; lane++) begin
+      narrow[lane] = {1'b0, fall[lane]} < {1'b0, rise[lane]} + NARROW_CODES;
+    end
+  end
+
   // CLEAR SUPPRESSED LANES
   // A disabled lane's gate stays closed, so its outputs are stale and LANE_ENABLE is applied here too
   always_comb begin
     for (int lane = 0; lane < 3; lane++) begin
-      suppress_next[lane] = suppress[lane] | ~lane_enable[lane];
+      suppress_next[lane] = suppress[lane] | ~lane_enable[lane] | narrow[lane];
       code_next[24 * lane +: 12] = suppress_next[lane] ? 12'd0 : rise[lane];
       code_next[24 * lane + 12 +: 12] = suppress_next[lane] ? 12'd0 : fall[lane];
     end
