--- a/rtl/pec_inl_correct.sv
+++ b/rtl/pec_inl_correct.sv
@@ -8,7 +8,12 @@
   input  logic        table_write,
   input  logic [5:0]  table_address,
   input  logic [27:0] table_data,
-  output logic [11:0] corrected       // unregistered, for the edge word register
+  output logic [11:0] corrected,      // unregistered, for the edge word register
+  output logic signed [23:0] sum,     // unclamped, in 1/1024 code, unregistered
+  output logic [11:0] term_position,  // registered terms of the sum
+  output logic signed [15:0] term_value,
+  output logic signed [13:0] term_high,
+  output logic signed [13:0] term_low
 );
 
   // TABLE READ
@@ -59,6 +64,12 @@
 
   assign position_sum = (int'(position_product) <<< 10) + (int'(value_product) <<< 4) + (int'(product_high) <<< 2) + int'(product_low) + 512;
 
+  assign sum = 24'(position_sum);
+  assign term_position = position_product;
+  assign term_value = value_product;
+  assign term_high = product_high;
+  assign term_low = product_low;
+
   always_comb begin
     if (position_sum < 0)
       corrected = '0;
--- a/rtl/pec_lane.sv
+++ b/rtl/pec_lane.sv
@@ -22,7 +22,8 @@
   input  logic [27:0] inl_data,
   output logic [11:0] rise,             // unregistered, taken by the edge word register at c31
   output logic [11:0] fall,             // unregistered, taken by the edge word register at c31
-  output logic        suppress          // unregistered, taken by the edge word register at c31
+  output logic        suppress,         // unregistered, taken by the edge word register at c31
+  output logic        narrow            // unregistered, taken by the edge word register at c31
 );
 
   localparam int CENTER = (LANE == 0) ? 10923 : (LANE == 1) ? 32768 : 54613;
@@ -119,13 +120,29 @@
   );
 
   // CONVERTER CORRECTION
+  logic signed [23:0] rise_sum;
+  logic signed [23:0] fall_sum;
+  logic [11:0]        rise_term_position;
+  logic [11:0]        fall_term_position;
+  logic signed [15:0] rise_term_value;
+  logic signed [15:0] fall_term_value;
+  logic signed [13:0] rise_term_high;
+  logic signed [13:0] fall_term_high;
+  logic signed [13:0] rise_term_low;
+  logic signed [13:0] fall_term_low;
+
   pec_inl_correct u_inl_rise (
     .clk           (clk),
     .position      (rise_position),
     .table_write   (inl_rise_write),
     .table_address (inl_address),
     .table_data    (inl_data),
-    .corrected     (rise)
+    .corrected     (rise),
+    .sum           (rise_sum),
+    .term_position (rise_term_position),
+    .term_value    (rise_term_value),
+    .term_high     (rise_term_high),
+    .term_low      (rise_term_low)
   );
 
   pec_inl_correct u_inl_fall (
@@ -134,7 +151,12 @@
     .table_write   (inl_fall_write),
     .table_address (inl_address),
     .table_data    (inl_data),
-    .corrected     (fall)
+    .corrected     (fall),
+    .sum           (fall_sum),
+    .term_position (fall_term_position),
+    .term_value    (fall_term_value),
+    .term_high     (fall_term_high),
+    .term_low      (fall_term_low)
   );
 
   // SUPPRESS
@@ -149,4 +171,34 @@
 
   assign suppress = ~valid_delay[6] | ~lane_enable | empty_delay[2];
 
+  // NARROW AND CROSSED PULSES
+  // The corrected codes are floor(sum / 1024) clamped to 0 .. 3071, and the pulse is narrow when
+  // fall - rise < 16. Comparing the clamped codes would follow the correction's adders and clamp in
+  // series, so the test is taken from the sums' terms in parallel with them. Between the clamps,
+  // floor(F / 1024) - floor(R / 1024) equals floor((F - R) / 1024) plus one when F's fraction is
+  // below R's, so the pulse is narrow when F - R < 16384, or < 15360 when the fraction borrows.
+  // Each clamp case then fixes one code.
+  localparam int NARROW_CODES = 16;
+  localparam int SUM_LIMIT = 3072 * 1024;
+
+  int  sum_difference;
+  logic fraction_borrow;
+  logic narrow_unclamped;
+
+  assign sum_difference = (int'(fall_term_position) <<< 10) + (int'(fall_term_value) <<< 4) + (int'(fall_term_high) <<< 2) + int'(fall_term_low)
+                        - (int'(rise_term_position) <<< 10) - (int'(rise_term_value) <<< 4) - (int'(rise_term_high) <<< 2) - int'(rise_term_low);
+  assign fraction_borrow = fall_sum[9:0] < rise_sum[9:0];
+  assign narrow_unclamped = sum_difference < (fraction_borrow ? (NARROW_CODES - 1) * 1024 : NARROW_CODES * 1024);
+
+  always_comb begin
+    if (fall_sum < 0 || rise_sum >= SUM_LIMIT)
+      narrow = 1'b1;
+    else if (rise_sum < 0)
+      narrow = fall_sum < NARROW_CODES * 1024;
+    else if (fall_sum >= SUM_LIMIT)
+      narrow = rise_sum >= (3072 - NARROW_CODES) * 1024;
+    else
+      narrow = narrow_unclamped;
+  end
+
 endmodule
--- a/rtl/pec_output.sv
+++ b/rtl/pec_output.sv
@@ -7,10 +7,15 @@
   input  logic [2:0][11:0] rise,
   input  logic [2:0][11:0] fall,
   input  logic [2:0]       suppress,
+  input  logic [2:0]       narrow,       // release 1.1: fall - rise below 16 codes, from the lane
   output logic [71:0]      edge_code,
   output logic [2:0]       edge_suppress
 );
 
+  // The 1.0 next word, reset included, stays a net of its own, so that the narrow filter is a
+  // change on that word alone and the logic before it keeps its 1.0 form.
+  (* keep *) logic [2:0]  suppress_wide;
+  (* keep *) logic [71:0] code_wide;
   logic [2:0]  suppress_next;
   logic [71:0] code_next;
 
@@ -18,21 +23,27 @@
   // A disabled lane's gate stays closed, so its outputs are stale and LANE_ENABLE is applied here too
   always_comb begin
     for (int lane = 0; lane < 3; lane++) begin
-      suppress_next[lane] = suppress[lane] | ~lane_enable[lane];
-      code_next[24 * lane +: 12] = suppress_next[lane] ? 12'd0 : rise[lane];
-      code_next[24 * lane + 12 +: 12] = suppress_next[lane] ? 12'd0 : fall[lane];
+      suppress_wide[lane] = reset | suppress[lane] | ~lane_enable[lane];
+      code_wide[24 * lane +: 12] = suppress_wide[lane] ? 12'd0 : rise[lane];
+      code_wide[24 * lane + 12 +: 12] = suppress_wide[lane] ? 12'd0 : fall[lane];
+    end
+  end
+
+  // NARROW AND CROSSED PULSES
+  always_comb begin
+    for (int lane = 0; lane < 3; lane++) begin
+      suppress_next[lane] = suppress_wide[lane] | narrow[lane];
+      code_next[24 * lane +: 12] = narrow[lane] ? 12'd0 : code_wide[24 * lane +: 12];
+      code_next[24 * lane + 12 +: 12] = narrow[lane] ? 12'd0 : code_wide[24 * lane + 12 +: 12];
     end
   end
 
   // EDGE WORD
+  // Reset reaches the register through suppress_wide, which clears the codes and sets every
+  // suppress bit, as in 1.0.
   always_ff @(posedge clk) begin
-    if (reset) begin
-      edge_code <= '0;
-      edge_suppress <= 3'b111;
-    end else begin
-      edge_code <= code_next;
-      edge_suppress <= suppress_next;
-    end
+    edge_code <= code_next;
+    edge_suppress <= suppress_next;
   end
 
 endmodule
--- a/rtl/pec.sv
+++ b/rtl/pec.sv
@@ -62,6 +62,7 @@
   logic [2:0][11:0] lane_rise;
   logic [2:0][11:0] lane_fall;
   logic [2:0]       lane_suppress;
+  logic [2:0]       lane_narrow;
 
   // SCAN
   assign scan_out = '0;
@@ -227,7 +228,8 @@
       .inl_data      (write_data[27:0]),
       .rise          (lane_rise[k]),
       .fall          (lane_fall[k]),
-      .suppress      (lane_suppress[k])
+      .suppress      (lane_suppress[k]),
+      .narrow        (lane_narrow[k])
     );
   end
 
@@ -239,6 +241,7 @@
     .rise         (lane_rise),
     .fall         (lane_fall),
     .suppress     (lane_suppress),
+    .narrow       (lane_narrow),
     .edge_code    (edge_code),
     .edge_suppress(edge_suppress)
   );
