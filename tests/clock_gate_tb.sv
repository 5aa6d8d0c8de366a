`timescale 1ns/10fs

module clock_gate_tb;

  // SIZES
  localparam int SETTLE_CYCLES = 8;                     // enables settle after a change at the ports
  localparam int MEASURE_CYCLES = 24;
  localparam int OFF_CYCLES = 80;                       // beyond DRAIN at every accepted setting
  localparam int WATCHDOG_CYCLES = 4000;

  // DESIGN
  logic        clk_core = 1'b0;
  logic        clk_dfe = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_dfe_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [63:0] s_axis_tdata = 64'd0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        tx_on = 1'b0;
  wire  [15:0] scan_out;
  wire         s_axis_tready;
  wire  [71:0] edge_code;
  wire  [2:0]  edge_suppress;

  pec dut (
    .clk_core      (clk_core),
    .clk_dfe       (clk_dfe),
    .scan_clk      (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_dfe_n     (rst_dfe_n),
    .test_mode     (1'b0),
    .scan_en       (scan_en),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .tx_on         (tx_on),
    .edge_code     (edge_code),
    .edge_suppress (edge_suppress)
  );

  // REGIONS
  // Bit r is lane r for r < 3 and the output region for r = 3.
  wire [3:0] gated_clock = {dut.output_clk, dut.lane_clk};
  wire [3:0] gate_enable = {dut.output_gate_enable, dut.lane_gate_enable};
  string region_name [4] = '{"lane 0", "lane 1", "lane 2", "output"};

  // RUN STATE
  real period_ns = 0.8138;
  real guard_ns;
  bit failed = 1'b0;
  bit watching = 1'b0;
  int core_edges = 0;
  logic [3:0] expected_run;
  int gated_edges [4];

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish;
  endfunction

  // CLOCKS AND GATE MONITOR
  // Each gate latches enable | scan_en while clk_core is low, so both are sampled just before the rising edge.
  // The gated clock must then follow clk_core exactly when that value is 1, and be low while clk_core is low.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    guard_ns = 0.05 * period_ns;
    forever begin
      #(period_ns / 4.0);
      if (watching && gated_clock !== 4'b0000)
        fail($sformatf("gated clocks %b high while clk_core is low", gated_clock));
      #(period_ns / 4.0 - guard_ns);
      expected_run = gate_enable | {4{scan_en}};
      if (watching && $isunknown(expected_run))
        fail($sformatf("gate enables %b unknown at core edge %0d", gate_enable, core_edges + 1));
      #(guard_ns);
      clk_core = 1'b1;
      clk_dfe = ~clk_dfe;
      core_edges++;
      #(period_ns / 4.0);
      for (int r = 0; r < 4; r++) begin
        if (watching && gated_clock[r] !== expected_run[r])
          fail($sformatf("%s gated clock %b at core edge %0d with its enable %b and scan_en %b", region_name[r],
                         gated_clock[r], core_edges, gate_enable[r], scan_en));
        if (gated_clock[r] === 1'b1)
          gated_edges[r]++;
      end
      #(period_ns / 4.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(WATCHDOG_CYCLES * period_ns);
    fail("watchdog: the run did not finish");
  end

  // STEPS
  // Inputs change half a cycle after a clk_core rising edge.
  task automatic step(int cycles);
    repeat (cycles)
      @(negedge clk_core);
  endtask

  task automatic send_beat(bit user, logic [63:0] data);
    @(negedge clk_core);
    if (clk_dfe)
      @(negedge clk_core);
    if (s_axis_tready !== 1'b1)
      fail("TREADY low outside reset");
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tdata = data;
    @(posedge clk_dfe);
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic write_register(logic [2:0] lane_enable);
    send_beat(1'b1, {4'd0, 20'd0, 8'd0, 29'd0, lane_enable});
  endtask

  // Counts the gated edges of each region over a window and compares them with the specification's enables:
  // every edge for a region whose bit in running is 1, none for the others.
  task automatic measure(string phase, logic [3:0] running, int cycles = MEASURE_CYCLES);
    int expected [4];
    for (int r = 0; r < 4; r++)
      expected[r] = running[r] ? cycles : 0;
    count(phase, expected, cycles);
  endtask

  task automatic count(string phase, int expected [4], int cycles);
    @(negedge clk_core);
    for (int r = 0; r < 4; r++)
      gated_edges[r] = 0;
    step(cycles);
    for (int r = 0; r < 4; r++)
      if (gated_edges[r] != expected[r])
        fail($sformatf("%s: %s clocked %0d times in %0d cycles, expected %0d", phase, region_name[r], gated_edges[r],
                       cycles, expected[r]));
  endtask

  // RUN
  initial begin
    int pulse [4];

    // every region is clocked through the reset, from the first edge of the functional core reset
    step(6);
    watching = 1'b1;
    measure("core reset", 4'b1111, 2);
    rst_core_n = 1'b1;
    rst_dfe_n = 1'b1;
    step(SETTLE_CYCLES);

    // transmit off: every gate closed, and every gate open with scan_en
    measure("off", 4'b0000);
    scan_en = 1'b1;
    measure("off, scan_en high", 4'b1111);
    scan_en = 1'b0;
    measure("off, scan_en back low", 4'b0000);

    // a register write opens no gate, a width-map write opens the three lane gates for one edge, and an INL write
    // the gate of the lane that owns the converter
    pulse = '{0, 0, 0, 0};
    fork
      count("register write", pulse, 8);
      write_register(3'b101);
    join
    pulse = '{1, 1, 1, 0};
    fork
      count("width-map write", pulse, 8);
      send_beat(1'b1, {4'd1, 20'd0, 8'h40, 32'h0000_1000});
    join
    for (int converter = 0; converter < 6; converter++) begin
      for (int r = 0; r < 4; r++)
        pulse[r] = (r == converter / 2) ? 1 : 0;
      fork
        count($sformatf("INL write to converter %0d", converter), pulse, 8);
        send_beat(1'b1, {4'(2 + converter), 20'd0, 8'h10, 32'd0});
      join
    end

    // transmit with lane 1 disabled, then lanes 0 and 2 disabled
    tx_on = 1'b1;
    step(SETTLE_CYCLES);
    measure("on, LANE_ENABLE 101", 4'b1101);
    scan_en = 1'b1;
    measure("on, LANE_ENABLE 101, scan_en high", 4'b1111);
    scan_en = 1'b0;
    measure("on, LANE_ENABLE 101, scan_en back low", 4'b1101);
    tx_on = 1'b0;
    step(OFF_CYCLES);
    measure("off after drain", 4'b0000);

    write_register(3'b010);
    tx_on = 1'b1;
    step(SETTLE_CYCLES);
    measure("on, LANE_ENABLE 010", 4'b1010);
    scan_en = 1'b1;
    measure("on, LANE_ENABLE 010, scan_en high", 4'b1111);
    scan_en = 1'b0;
    tx_on = 1'b0;
    step(OFF_CYCLES);
    measure("off after the second drain", 4'b0000);

    $display("clock_gate: every region gated as its enable and scan_en give, over %0d core cycles", core_edges);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
