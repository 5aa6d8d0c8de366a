`timescale 1ns/10fs

module pec_tb #(
  parameter int ITERATIONS = 3                          // must equal the design's default
);

  // SIZES
  localparam int WORD_DELAY = 15 + 5 * ITERATIONS;      // history entry to edge word, core cycles
  localparam int DRAIN_CYCLES = 22 + 5 * ITERATIONS;
  localparam int CORE_RESET_DELAY = 5;                  // pin sampled low to the first reset edge
  localparam int LATENCY_EVEN = 18 + 5 * ITERATIONS;    // launch to edge word, core cycles
  localparam int LATENCY_ODD = 19 + 5 * ITERATIONS;
  localparam int LATENCY_LIMIT = 34;                    // every accepted setting
  localparam real MPULSE_LIMIT = 3686.4;
  localparam int RING = 128;
  localparam int CASES = 8;
  localparam int MAX_CONFIG = 4096;
  localparam int MAX_BEATS = 2048;
  localparam int MAX_WORDS = 2 * MAX_BEATS;
  localparam int TABLE_WORDS = 640;                     // width map, then the six INL tables
  localparam int QUEUE = 16384;
  localparam int LOG_EDGES = 1 << 16;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam logic [74:0] IDLE_WORD = {3'b111, 72'd0};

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

  real period_ns = 0.8138;                              // from +period_ns
  real guard_ns;                                        // sampling ahead of the edge
  real script_ns;                                       // scripts act after the edge
  real drive_ns;                                        // then the stream driver

  `include "pec_tb_model.svh"
  `include "pec_tb_runs.svh"

  // CLOCKS
  // The monitor samples just before each clk_core rising edge and the stream is driven
  // just after it, both from this process, so the order within a cycle is fixed.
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
      monitor_step();
      #(guard_ns);
      clk_core = 1'b1;
      clk_dfe = ~clk_dfe;
      edge_last = edge_next;
      edge_next = edge_next + 1;
      #(drive_ns);
      drive_stream();
      #(period_ns / 2.0 - drive_ns);
      clk_core = 1'b0;
    end
  end

  // WATCHDOG
  int watchdog_cycles = WATCHDOG_CYCLES;

  initial begin
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    wait (edge_next >= watchdog_cycles);
    fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles));
  end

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
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace_config = $test$plusargs("trace_config");
    rst_core_n = (test_name == "reset_both");
    rst_dfe_n = (test_name == "reset_both");
    case (test_name)
      "workload":      run_workload();
      "config":        run_config();
      "wrap":          run_single("wrap", "R3 C1");
      "extreme":       run_single("extreme", "R2 R6 C6");
      "inl":           run_single("inl", "R5 C2 C6");
      "step_products": run_single("step_products", "phase step products");
      "transmit":      run_transmit();
      "reset_core":    run_reset_alone(1'b1);
      "reset_dfe":     run_reset_alone(1'b0);
      "reset_both":    run_reset_both();
      "random":        run_random();
      default:         fail($sformatf("bench: unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
