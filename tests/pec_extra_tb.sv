`timescale 1ns/10fs

module pec_extra_tb #(
  parameter int ITERATIONS = 3                          // must equal the design's default
);

  // SIZES
  localparam int WORD_DELAY = 15 + 5 * ITERATIONS;
  localparam int DRAIN_CYCLES = 22 + 5 * ITERATIONS;
  localparam int CORE_RESET_DELAY = 5;
  localparam int LATENCY_EVEN = 18 + 5 * ITERATIONS;    // the workload run of the included runs reads these
  localparam int LATENCY_ODD = 19 + 5 * ITERATIONS;
  localparam int LATENCY_LIMIT = 34;
  localparam real MPULSE_LIMIT = 3686.4;
  localparam int RING = 128;
  localparam int CASES = 8;
  localparam int MAX_CONFIG = 4096;
  localparam int MAX_BEATS = 2048;
  localparam int MAX_WORDS = 2 * MAX_BEATS;
  localparam int TABLE_WORDS = 640;
  localparam int QUEUE = 16384;
  localparam int LOG_EDGES = 1 << 16;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam logic [74:0] IDLE_WORD = {3'b111, 72'd0};
  localparam int NARROW_CODES = 16;                     // read by the release 1.1 model only

  // TEST MODE TIMING, in scan_clk edges after a reset port changes
  // The port drives each request directly. The core request then passes three delay flops, and TREADY is a
  // register behind both requests.
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int CORE_ASSERT_EDGES = 1;                 // TREADY low after this edge
  localparam int CORE_RELEASE_EDGES = 4;                // TREADY high after this edge
  localparam int DFE_ASSERT_EDGES = 1;
  localparam int DFE_RELEASE_EDGES = 2;
  localparam int OUTPUT_RESET_EDGES = 6;                // edge word idle after this edge

  // DESIGN
  logic        clk_core;
  logic        clk_dfe;
  logic        scan_clk;
  logic        rst_core_n;
  logic        rst_dfe_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tuser;
  wire         s_axis_tready;
  logic        tx_on;
  wire  [71:0] edge_code;
  wire  [2:0]  edge_suppress;

  pec dut (
    .clk_core      (clk_core),
    .clk_dfe       (clk_dfe),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_dfe_n     (rst_dfe_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .tx_on         (tx_on),
    .edge_code     (edge_code),
    .edge_suppress (edge_suppress)
  );

  real period_ns = 0.8138;
  real guard_ns;
  real script_ns;
  real drive_ns;

  `include "pec_tb_model.svh"
  `include "pec_tb_runs.svh"

  // CLOCKS
  // The functional clocks run in every test. The model's monitor and stream driver follow them only in
  // functional mode, because in test mode the design runs on scan_clk alone.
  bit functional = 1'b1;
  bit scan_free = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8138;
    guard_ns = 0.05 * period_ns;
    script_ns = 0.05 * period_ns;
    drive_ns = 0.10 * period_ns;
    clk_core = 1'b0;
    clk_dfe = 1'b0;
    forever begin
      #(period_ns / 2.0 - guard_ns);
      if (functional)
        monitor_step();
      #(guard_ns);
      clk_core = 1'b1;
      clk_dfe = ~clk_dfe;
      edge_last = edge_next;
      edge_next = edge_next + 1;
      #(drive_ns);
      if (functional)
        drive_stream();
      #(period_ns / 2.0 - drive_ns);
      clk_core = 1'b0;
    end
  end

  // FREE-RUNNING SCAN CLOCK
  initial begin
    #(3.7);
    forever begin
      if (scan_free)
        scan_clk = ~scan_clk;
      #(SCAN_PERIOD_NS / 2.0);
    end
  end

  // WATCHDOG
  initial begin
    wait (edge_next >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, WATCHDOG_CYCLES));
  end

  // TEST MODE STEPS
  // Inputs change in the low phase of scan_clk, and outputs are read in its high phase.
  int scan_edges = 0;

  task automatic scan_cycle();
    #(SCAN_PERIOD_NS / 2.0);
    scan_clk = 1'b1;
    scan_edges++;
    #(SCAN_PERIOD_NS / 4.0);
  endtask

  task automatic scan_low();
    #(SCAN_PERIOD_NS / 4.0);
    scan_clk = 1'b0;
  endtask

  // One scan_clk cycle, then TREADY against its expected value.
  task automatic scan_expect(logic ready, string what);
    scan_cycle();
    if (s_axis_tready !== ready)
      fail($sformatf("test mode: %s, TREADY %b after scan_clk edge %0d, expected %b", what, s_axis_tready,
                     scan_edges, ready));
    scan_low();
  endtask

  task automatic expect_idle_word(string what);
    if ({edge_suppress, edge_code} !== IDLE_WORD)
      fail($sformatf("test mode: %s, edge word %h after scan_clk edge %0d, expected %h", what,
                     {edge_suppress, edge_code}, scan_edges, IDLE_WORD));
  endtask

  // Counts from the change of a reset port to the edge after which TREADY takes its new value.
  task automatic scan_transition(int edges, logic level, string what);
    for (int edge_index = 1; edge_index <= edges; edge_index++)
      scan_expect((edge_index < edges) ? level : ~level, $sformatf("%s, edge %0d of %0d", what, edge_index, edges));
  endtask

  // TEST MODE
  // Both reset ports act directly in test mode, so TREADY follows them with the delays above, and the
  // functional clocks reach no register.
  task automatic run_test_mode();
    functional = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    rst_core_n = 1'b0;
    rst_dfe_n = 1'b0;
    repeat (8)
      scan_expect(1'b0, "both resets held");
    expect_idle_word("both resets held");

    // release of each port, the dfe port first
    rst_dfe_n = 1'b1;
    repeat (4)
      scan_expect(1'b0, "core reset still held");
    rst_core_n = 1'b1;
    scan_transition(CORE_RELEASE_EDGES, 1'b0, "core reset released");
    repeat (4)
      scan_expect(1'b1, "out of reset");

    // assertion and release of the core port alone, then the dfe port alone
    rst_core_n = 1'b0;
    scan_transition(CORE_ASSERT_EDGES, 1'b1, "core reset asserted");
    for (int edge_index = CORE_ASSERT_EDGES + 1; edge_index <= 8; edge_index++) begin
      scan_expect(1'b0, "core reset held");
      if (edge_index >= OUTPUT_RESET_EDGES)
        expect_idle_word("core reset held");
    end
    rst_core_n = 1'b1;
    scan_transition(CORE_RELEASE_EDGES, 1'b0, "core reset released");
    expect_idle_word("after the core reset");

    rst_dfe_n = 1'b0;
    scan_transition(DFE_ASSERT_EDGES, 1'b1, "dfe reset asserted");
    repeat (6)
      scan_expect(1'b0, "dfe reset held");
    rst_dfe_n = 1'b1;
    scan_transition(DFE_RELEASE_EDGES, 1'b0, "dfe reset released");

    // scan_clk stopped: the functional clocks must not clock the design in test mode
    rst_core_n = 1'b0;
    rst_dfe_n = 1'b0;
    step(40);
    if (s_axis_tready !== 1'b1)
      fail("test mode: TREADY fell with scan_clk stopped, so a functional clock reaches the design");
    rst_core_n = 1'b1;
    rst_dfe_n = 1'b1;
    step(2);
    repeat (4)
      scan_expect(1'b1, "resets pulsed while scan_clk was stopped");

    $display("%s: %0d scan_clk edges, TREADY and the edge word as expected at every edge", test_name, scan_edges);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // SCAN CLOCK IN FUNCTIONAL MODE
  // scan_clk runs on through a whole case and a core reset, and test_mode low must keep it from every register.
  task automatic run_scan_clock();
    load_case(0, "basic", "scan_clk ignored");
    scan_free = 1'b1;
    initial_reset();
    apply_config(0);
    run_case(0);
    align(0);
    reset_pulse(1'b1, 1'b1, 8);
    step(24);
    apply_config(0);
    run_case(0);
  endtask

  // RETURN TO ON DURING DRAIN
  // A transmit period that starts from DRAIN ends with a full DRAIN, so a beat in its middle is discarded. A
  // LANE_ENABLE of 0 there would suppress every lane of the next burst.
  task automatic run_drain_return();
    int serial;
    load_case(0, "basic", "drain after a return to ON");
    initial_reset();
    apply_config(0);

    for (int round = 0; round < 3; round++) begin
      start_tx(0);
      step(16);
      push_samples(0, 64 * round, 64 * round + 31, new_serial());
      wait_stream();
      step(WORD_DELAY + 6);
      stop_tx(1);
      step_to(fall_edge + 12 + 4 * round);
      start_tx(0);
      step(16);
      push_samples(0, 64 * round + 32, 64 * round + 63, new_serial());
      wait_stream();
      step(WORD_DELAY + 6);
      stop_tx(1);
      for (int offset = 13; offset <= DRAIN_CYCLES; offset += 12) begin
        config_at(fall_edge + offset, config_beat(0, 0, 32'd0));
        check_transfer(fall_edge + offset);
      end
      step_to(fall_edge + DRAIN_CYCLES + 8);
    end

    start_tx(0);
    step(16);
    serial = new_serial();
    push_samples(0, 256, 319, serial);
    wait_stream();
    step(WORD_DELAY + 6);
    stop_tx(0);
    step(DRAIN_CYCLES + 8);
  endtask

  // TEST SELECTION
  initial begin
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    s_axis_tdata = 64'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    tx_on = 1'b0;
    rst_core_n = 1'b0;
    rst_dfe_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "test_mode";
    case (test_name)
      "test_mode":          run_test_mode();
      "scan_clock":         run_scan_clock();
      "drain_return":       run_drain_return();
      "amplitude_products": run_single("amplitude_products", "amplitude products");
      default:              fail($sformatf("bench: unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
