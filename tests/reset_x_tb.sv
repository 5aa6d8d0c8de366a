`timescale 1ns/10fs

module reset_x_tb;

  // SIZES
  localparam real PERIOD_NS = 0.8138;                   // clk_core
  localparam int RESET_CYCLES = 8;                      // minimum length of both resets, core cycles
  localparam int TREADY_EDGE = 4;                       // core edges after the assertion, from the specification's tables
  localparam int WORD_EDGE = 6;                         // first edge of the functional core reset at the edge word register
  localparam int IDLE_CYCLES = 64;
  localparam int PULSE_CYCLES = 8;                      // pulse words seen before the reset in traffic
  localparam int TRAFFIC_CYCLES = 400;
  localparam logic [74:0] IDLE_WORD = {3'b111, 72'd0};

  // Held sample and tables: amplitude 0x8000 reads width entry 0x80, which gives 256 fine codes, so every lane
  // sends a pulse of that width around its nominal center.
  localparam logic [31:0] SAMPLE = 32'h0000_8000;
  localparam logic [31:0] WIDTH_ENTRY = 32'h0000_4000;

  // DESIGN
  logic        clk_core = 1'b0;
  logic        clk_dfe = 1'b0;
  logic        rst_core_n = 1'b0;                     // asserted from the unknown start
  logic        rst_dfe_n = 1'b0;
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
    .scan_en       (1'b0),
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

  // CLOCKS
  // clk_dfe toggles at every clk_core rising edge, so its rising edges fall on every second one
  always begin
    #(PERIOD_NS / 2.0);
    clk_core = 1'b1;
    clk_dfe = ~clk_dfe;
    #(PERIOD_NS / 2.0);
    clk_core = 1'b0;
  end

  // CHECKS
  // Outputs are sampled half a cycle after each clk_core rising edge, where the inputs also change.
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("RESET X FAIL %s", message);
    $error("%s", message);
  endfunction

  // Edge k of a reset asserted half a cycle before edge 1. The edge word must hold its reset value from the
  // first edge of the functional core reset (the reset is ORed into the output gate's enable), through the
  // release and the idle cycles after it, in which no valid sample enters and no lane can load a pulse.
  function automatic void check_edge(string phase, int k);
    logic [74:0] word = {edge_suppress, edge_code};
    if ($isunknown(scan_out))
      fail($sformatf("%s: scan_out unknown after core edge %0d of the reset", phase, k));
    if (k >= TREADY_EDGE && $isunknown(s_axis_tready))
      fail($sformatf("%s: s_axis_tready unknown after core edge %0d of the reset", phase, k));
    if (k >= WORD_EDGE && word !== IDLE_WORD)
      fail($sformatf("%s: edge word %h after core edge %0d of the reset, not the reset value %h", phase, word, k, IDLE_WORD));
  endfunction

  // STREAM
  // A beat is presented half a cycle before a clk_dfe rising edge, and TREADY must be high for it.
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
  endtask

  task automatic stream_idle();
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
  endtask

  // Every table entry, so that no read in the traffic returns an unwritten word.
  task automatic write_tables();
    for (int address = 0; address < 256; address++)
      send_beat(1'b1, {4'd1, 20'd0, 8'(address), WIDTH_ENTRY});
    for (int target = 2; target <= 7; target++)
      for (int address = 0; address < 64; address++)
        send_beat(1'b1, {4'(target), 20'd0, 8'(address), 32'd0});
    send_beat(1'b1, {4'd0, 20'd0, 8'd0, 32'd7});
    stream_idle();
  endtask

  // RESETS
  initial begin
    int pulses;
    int waited;

    // Both resets from the unknown start. The first clk_core edge (a clk_dfe edge too) is edge 1, and the
    // release half a cycle after edge 8 keeps them low for exactly the minimum length.
    for (int k = 1; k <= RESET_CYCLES + IDLE_CYCLES; k++) begin
      @(negedge clk_core);
      check_edge("unknown start", k);
      if (k == RESET_CYCLES) begin
        rst_core_n = 1'b1;
        rst_dfe_n = 1'b1;
      end
    end

    // Core reset alone in traffic, with pulses on every lane. Without the edge word register's own reset the
    // register would show the lanes' last pulses for a cycle after the lanes reset.
    write_tables();
    repeat (8)
      @(negedge clk_core);
    tx_on = 1'b1;
    repeat (16)
      @(negedge clk_core);
    fork
      forever
        send_beat(1'b0, {SAMPLE, SAMPLE});
    join_none
    pulses = 0;
    waited = 0;
    while (pulses < PULSE_CYCLES && waited < TRAFFIC_CYCLES) begin
      @(negedge clk_core);
      waited++;
      pulses = (edge_suppress === 3'b000 && edge_code !== 72'd0) ? pulses + 1 : 0;
    end
    if (pulses < PULSE_CYCLES)
      fail($sformatf("no pulse on every lane within %0d cycles of traffic, so the reset in traffic was not tried", TRAFFIC_CYCLES));
    disable fork;
    s_axis_tvalid = 1'b0;
    rst_core_n = 1'b0;
    for (int k = 1; k <= RESET_CYCLES + IDLE_CYCLES; k++) begin
      @(negedge clk_core);
      check_edge("core reset in traffic", k);
      if (k == RESET_CYCLES)
        rst_core_n = 1'b1;
    end

    if (failures == 0) begin
      $display("reset_x: TREADY known from core edge %0d and the edge word at its reset value from edge %0d of a %0d-cycle reset, through %0d idle cycles after it, from the unknown start and in traffic",
               TREADY_EDGE, WORD_EDGE, RESET_CYCLES, IDLE_CYCLES);
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
