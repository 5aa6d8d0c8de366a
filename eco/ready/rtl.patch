diff --git a/rtl/pec.sv b/rtl/pec.sv
--- a/rtl/pec.sv
+++ b/rtl/pec.sv
@@ -131,6 +131,8 @@ module pec #(
     .clk              (dfe_clk),
     .dfe_request      (dfe_request),
     .core_reset_active(core_reset_active),
+    .rst_core_n       (rst_core_n),
+    .rst_dfe_n        (rst_dfe_n),
     .s_axis_tdata     (s_axis_tdata),
     .s_axis_tvalid    (s_axis_tvalid),
     .s_axis_tuser     (s_axis_tuser),
diff --git a/rtl/pec_stream_rx.sv b/rtl/pec_stream_rx.sv
--- a/rtl/pec_stream_rx.sv
+++ b/rtl/pec_stream_rx.sv
@@ -3,6 +3,8 @@ module pec_stream_rx (
   input  logic        clk,                // clk_dfe
   input  logic        dfe_request,        // synchronized dfe reset
   input  logic        core_reset_active,  // core reset request, delay chain or functional reset
+  input  logic        rst_core_n,         // reset ports, before the synchronizers
+  input  logic        rst_dfe_n,
   input  logic [63:0] s_axis_tdata,
   input  logic        s_axis_tvalid,
   input  logic        s_axis_tuser,
@@ -15,6 +17,7 @@ module pec_stream_rx (
 
   logic dfe_reset;
   logic reset_active;
+  logic ready;
 
   // RESET DELAY
   always_ff @(posedge clk) begin
@@ -22,16 +25,21 @@ module pec_stream_rx (
   end
 
   // HANDSHAKE
-  // TREADY falls at the first clk_dfe edge after any request, ahead of either functional reset
+  // The register holds TREADY low from the first clk_dfe edge after any request until both functional resets end
   assign reset_active = dfe_request | dfe_reset | core_reset_active;
 
   always_ff @(posedge clk) begin
     if (dfe_reset)
-      s_axis_tready <= 1'b0;
+      ready <= 1'b0;
     else
-      s_axis_tready <= ~reset_active;
+      ready <= ~reset_active;
   end
 
+  // Either reset port forces TREADY low at once. The register can hold any value until a request has passed
+  // its synchronizer, for example after power-up. The stream register takes a beat from the same gated TREADY
+  // that the DFE sees.
+  assign s_axis_tready = ready & rst_core_n & rst_dfe_n;
+
   // STREAM REGISTER
   always_ff @(posedge clk) begin
     stream_data <= s_axis_tdata;
