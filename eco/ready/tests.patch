diff --git a/tests/powerup_ready_tb.sv b/tests/powerup_ready_tb.sv
new file mode 100644
--- /dev/null
+++ b/tests/powerup_ready_tb.sv
@@ -0,0 +1,226 @@
+`timescale 1ns/10fs
+
+module powerup_ready_tb;
+
+  // SIZES
+  localparam real PERIOD_NS = 0.8138;                   // clk_core
+  localparam real GUARD_NS = 0.04;                      // sampling ahead of each clk_core rising edge
+  localparam real SCRIPT_NS = 0.04;                     // script steps after the edge
+  localparam real DRIVE_NS = 0.08;                      // then the stream driver
+  localparam int RESET_CYCLES = 12;
+  localparam int BURST_BEATS = 64;
+  localparam int WORD_DELAY = 30;                       // history entry to edge word at ITERATIONS = 3
+  localparam int DRAIN_CYCLES = 37;
+  localparam int WATCHDOG_CYCLES = 4000;
+
+  // The ports are sampled high from edge 13. Both functional resets end at edge 17 (core synchronizer at 13 and 14
+  // and delay flops at 15 to 17, dfe synchronizer at 13 and 15 and delay flop at 17), the TREADY register loads 1 at
+  // edge 19, and the first transfer is at edge 21, whichever port was low.
+  localparam int READY_EDGE = 21;
+
+  // Register 0x00, LANE_ENABLE = 3'b001.
+  localparam logic [63:0] LANE_BEAT = 64'h0000_0000_0000_0001;
+
+  // Held sample and tables: amplitude 0x8000 reads width entry 0x80, which gives 256 fine codes, so every enabled
+  // lane sends a pulse of that width in each valid interval.
+  localparam logic [31:0] SAMPLE = 32'h0000_8000;
+  localparam logic [31:0] WIDTH_ENTRY = 32'h0000_4000;
+
+  // PORTS LOW FROM POWER-UP
+  // +only_core or +only_dfe holds only that reset port low, and the other is high from time 0. The levels are set
+  // in the declarations, so that no port passes through a level that the run does not give it.
+  bit core_held = !$test$plusargs("only_dfe");
+  bit dfe_held = !$test$plusargs("only_core");
+
+  // DESIGN
+  logic        clk_core = 1'b0;
+  logic        clk_dfe = 1'b0;
+  logic        rst_core_n = $test$plusargs("only_dfe");
+  logic        rst_dfe_n = $test$plusargs("only_core");
+  logic [63:0] s_axis_tdata = LANE_BEAT;
+  logic        s_axis_tvalid = 1'b1;
+  logic        s_axis_tuser = 1'b1;
+  logic        tx_on = 1'b0;
+  wire  [15:0] scan_out;
+  wire         s_axis_tready;
+  wire  [71:0] edge_code;
+  wire  [2:0]  edge_suppress;
+
+  pec dut (
+    .clk_core      (clk_core),
+    .clk_dfe       (clk_dfe),
+    .scan_clk      (1'b0),
+    .rst_core_n    (rst_core_n),
+    .rst_dfe_n     (rst_dfe_n),
+    .test_mode     (1'b0),
+    .scan_en       (1'b0),
+    .scan_in       (16'd0),
+    .scan_out      (scan_out),
+    .s_axis_tdata  (s_axis_tdata),
+    .s_axis_tvalid (s_axis_tvalid),
+    .s_axis_tuser  (s_axis_tuser),
+    .s_axis_tready (s_axis_tready),
+    .tx_on         (tx_on),
+    .edge_code     (edge_code),
+    .edge_suppress (edge_suppress)
+  );
+
+  // CHECKS
+  int failures = 0;
+  int edge_next = 1;                                    // the coming clk_core rising edge, the first is edge 1
+  int edge_last = 0;
+  int lane_beat_edge = 0;                               // clk_dfe edge that took the LANE_ENABLE beat
+  int lane_pulses [3] = '{0, 0, 0};
+  bit last_taken = 1'b0;
+
+  function automatic void fail(string message);
+    failures++;
+    if (failures <= 12)
+      $display("POWERUP READY FAIL %s", message);
+    if (failures == 1)
+      $error("%s", message);
+  endfunction
+
+  // TREADY at a clk_dfe edge: low while a port is low, low until the release has passed both domains, then high.
+  function automatic void check_tready(int d);
+    bit port_low = (rst_core_n !== 1'b1) || (rst_dfe_n !== 1'b1);
+    if (port_low && s_axis_tready !== 1'b0)
+      fail($sformatf("TREADY %b at clk_dfe edge %0d while a reset port is low", s_axis_tready, d));
+    else if (!port_low && d < READY_EDGE && s_axis_tready !== 1'b0)
+      fail($sformatf("TREADY %b at clk_dfe edge %0d, before the release has passed both domains", s_axis_tready, d));
+    else if (d >= READY_EDGE && s_axis_tready !== 1'b1)
+      fail($sformatf("TREADY %b at clk_dfe edge %0d, after both resets have ended", s_axis_tready, d));
+  endfunction
+
+  // Lanes 1 and 2 are disabled by the beat from power-up, so their suppress bits stay high once the core is reset.
+  function automatic void check_lanes(int e);
+    for (int lane = 0; lane < 3; lane++) begin
+      if (edge_suppress[lane] === 1'b0)
+        lane_pulses[lane]++;
+      if (lane > 0 && edge_suppress[lane] !== 1'b1 && lane_pulses[lane] <= 1)
+        fail($sformatf("lane %0d suppress bit %b at edge %0d, the lane is disabled", lane, edge_suppress[lane], e));
+    end
+  endfunction
+
+  // STREAM DRIVER
+  // A beat stays offered until it transfers. The LANE_ENABLE beat is offered from time 0 by the declarations.
+  logic [64:0] beats [$];
+
+  function automatic void sample_edge();
+    int e = edge_next;
+    last_taken = 1'b0;
+    if (e % 2 == 1) begin
+      check_tready(e);
+      last_taken = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1);
+      if (last_taken && lane_beat_edge == 0)
+        lane_beat_edge = e;
+    end
+    if (core_held && e > RESET_CYCLES)
+      check_lanes(e);
+  endfunction
+
+  function automatic void drive_stream();
+    if (edge_last % 2 == 0 || (s_axis_tvalid === 1'b1 && !last_taken))
+      return;
+    s_axis_tvalid = 1'b0;
+    if (beats.size() == 0)
+      return;
+    {s_axis_tuser, s_axis_tdata} = beats.pop_front();
+    s_axis_tvalid = 1'b1;
+  endfunction
+
+  // CLOCKS
+  // clk_dfe toggles at every clk_core rising edge, so its rising edges are the odd clk_core edges.
+  initial begin
+    forever begin
+      #(PERIOD_NS / 2.0 - GUARD_NS);
+      sample_edge();
+      #(GUARD_NS);
+      clk_core = 1'b1;
+      clk_dfe = ~clk_dfe;
+      edge_last = edge_next;
+      edge_next++;
+      #(DRIVE_NS);
+      drive_stream();
+      #(PERIOD_NS / 2.0 - DRIVE_NS);
+      clk_core = 1'b0;
+    end
+  end
+
+  initial begin
+    wait (edge_next > WATCHDOG_CYCLES);
+    fail($sformatf("watchdog: still running after %0d core cycles", WATCHDOG_CYCLES));
+    $finish;
+  end
+
+  // SCRIPT
+  task automatic step(int count = 1);
+    repeat (count) begin
+      @(posedge clk_core);
+      #(SCRIPT_NS);
+    end
+  endtask
+
+  task automatic wait_stream();
+    while (beats.size() > 0 || s_axis_tvalid === 1'b1)
+      step(1);
+  endtask
+
+  initial begin
+    string ports;
+    ports = (core_held && dfe_held) ? "both ports" : core_held ? "rst_core_n" : "rst_dfe_n";
+    if (rst_core_n !== !core_held || rst_dfe_n !== !dfe_held || !(core_held || dfe_held))
+      fail($sformatf("reset ports %b %b at time 0", rst_core_n, rst_dfe_n));
+
+    // release half a cycle after edge 12
+    @(negedge clk_core iff edge_last == RESET_CYCLES);
+    rst_core_n = 1'b1;
+    rst_dfe_n = 1'b1;
+
+    wait (lane_beat_edge != 0);
+    step(2);
+    if (lane_beat_edge != READY_EDGE)
+      fail($sformatf("LANE_ENABLE beat taken at clk_dfe edge %0d, not at the first edge with TREADY high (%0d)",
+                     lane_beat_edge, READY_EDGE));
+
+    // Without a core reset the transmit state, LANE_ENABLE and the tables hold whatever power-up gave them, so a
+    // dfe reset alone ends the run here.
+    if (core_held) begin
+
+      // every table, LANE_ENABLE left as the beat wrote it
+      for (int address = 0; address < 256; address++)
+        beats.push_back({1'b1, 4'd1, 20'd0, 8'(address), WIDTH_ENTRY});
+      for (int target = 2; target <= 7; target++)
+        for (int address = 0; address < 64; address++)
+          beats.push_back({1'b1, 4'(target), 20'd0, 8'(address), 32'd0});
+      wait_stream();
+      step(8);
+
+      // burst, then drained
+      tx_on = 1'b1;
+      step(16);
+      repeat (BURST_BEATS)
+        beats.push_back({1'b0, SAMPLE, SAMPLE});
+      wait_stream();
+      step(WORD_DELAY + 8);
+      tx_on = 1'b0;
+      step(DRAIN_CYCLES + 8);
+
+      if (lane_pulses[0] != 2 * BURST_BEATS - 3)
+        fail($sformatf("lane 0 sent %0d pulses in a burst of %0d beats, expected %0d", lane_pulses[0], BURST_BEATS,
+                       2 * BURST_BEATS - 3));
+      if (lane_pulses[1] != 0 || lane_pulses[2] != 0)
+        fail($sformatf("lanes 1 and 2 sent %0d and %0d pulses", lane_pulses[1], lane_pulses[2]));
+    end else
+      step(64);
+
+    if (failures == 0) begin
+      $display("powerup_ready: %s low for %0d cycles from power-up, LANE_ENABLE beat taken at clk_dfe edge %0d, lane pulses %0d %0d %0d",
+               ports, RESET_CYCLES, lane_beat_edge, lane_pulses[0], lane_pulses[1], lane_pulses[2]);
+      $display("POWERUP READY PASS");
+    end else
+      $display("POWERUP READY FAIL %0d checks failed", failures);
+    $finish;
+  end
+
+endmodule
diff --git a/tests/reset_x_tb.sv b/tests/reset_x_tb.sv
--- a/tests/reset_x_tb.sv
+++ b/tests/reset_x_tb.sv
@@ -5,7 +5,6 @@ module reset_x_tb;
   // SIZES
   localparam real PERIOD_NS = 0.8138;                   // clk_core
   localparam int RESET_CYCLES = 8;                      // minimum length of both resets, core cycles
-  localparam int TREADY_EDGE = 4;                       // core edges after the assertion, from the specification's tables
   localparam int WORD_EDGE = 6;                         // first edge of the functional core reset at the edge word register
   localparam int IDLE_CYCLES = 64;
   localparam int PULSE_CYCLES = 8;                      // pulse words seen before the reset in traffic
@@ -73,11 +72,22 @@ module reset_x_tb;
   // Edge k of a reset asserted half a cycle before edge 1. The edge word must hold its reset value from the
   // first edge of the functional core reset (the reset is ORed into the output gate's enable), through the
   // release and the idle cycles after it, in which no valid sample enters and no lane can load a pulse.
+  // The reset port holds TREADY low without a clock edge, so TREADY is checked from the first clk_dfe edge on,
+  // low until the release half a cycle after edge RESET_CYCLES and known after it.
+  int first_dfe_edge;
+
   function automatic void check_edge(string phase, int k);
     logic [74:0] word = {edge_suppress, edge_code};
+    if (k == 1)
+      first_dfe_edge = 0;
+    if (first_dfe_edge == 0 && clk_dfe === 1'b1)
+      first_dfe_edge = k;
     if ($isunknown(scan_out))
       fail($sformatf("%s: scan_out unknown after core edge %0d of the reset", phase, k));
-    if (k >= TREADY_EDGE && $isunknown(s_axis_tready))
+    if (first_dfe_edge != 0 && k <= RESET_CYCLES && s_axis_tready !== 1'b0)
+      fail($sformatf("%s: s_axis_tready %b after core edge %0d of the reset, not low from its first clk_dfe edge (%0d)", phase,
+                     s_axis_tready, k, first_dfe_edge));
+    else if (first_dfe_edge != 0 && $isunknown(s_axis_tready))
       fail($sformatf("%s: s_axis_tready unknown after core edge %0d of the reset", phase, k));
     if (k >= WORD_EDGE && word !== IDLE_WORD)
       fail($sformatf("%s: edge word %h after core edge %0d of the reset, not the reset value %h", phase, word, k, IDLE_WORD));
@@ -161,8 +171,8 @@ module reset_x_tb;
     end
 
     if (failures == 0) begin
-      $display("reset_x: TREADY known from core edge %0d and the edge word at its reset value from edge %0d of a %0d-cycle reset, through %0d idle cycles after it, from the unknown start and in traffic",
-               TREADY_EDGE, WORD_EDGE, RESET_CYCLES, IDLE_CYCLES);
+      $display("reset_x: TREADY low from the first clk_dfe edge of a %0d-cycle reset and known after it, the edge word at its reset value from edge %0d, through %0d idle cycles after it, from the unknown start and in traffic",
+               RESET_CYCLES, WORD_EDGE, IDLE_CYCLES);
       $display("RESET X PASS");
     end
     $finish;
