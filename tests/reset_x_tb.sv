`timescale 1ns/10fs

module reset_x_tb;

  // SIZES
  localparam real PERIOD_NS = 0.8138;                   // clk_core
  localparam int RESET_CYCLES = 8;                      // minimum length of both resets, core cycles
  localparam int TREADY_EDGE = 4;                       // core edges after the assertion, from the specification's tables
  localparam int WORD_EDGE = 7;
  localparam int IDLE_CYCLES = 64;

  // DESIGN
  logic        clk_core = 1'b0;
  logic        clk_dfe = 1'b0;
  logic        rst_core_n = 1'b0;                     // asserted from the unknown start
  logic        rst_dfe_n = 1'b0;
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
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tready (s_axis_tready),
    .tx_on         (1'b0),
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

  // OUTPUT CHECK, half a cycle after each clk_core edge
  int failures = 0;

  task automatic check_known(string name, bit unknown, int edge_index);
    if (unknown) begin
      failures++;
      $display("RESET X FAIL %s unknown after core edge %0d of the reset", name, edge_index);
      $error("%s unknown after core edge %0d", name, edge_index);
    end
  endtask

  // The first clk_core edge (a clk_dfe edge too) is edge 1 of both resets, and the release half a
  // cycle after edge 8 keeps them low for exactly the minimum length.
  initial begin
    for (int k = 1; k <= RESET_CYCLES + IDLE_CYCLES && failures == 0; k++) begin
      @(posedge clk_core);
      #(PERIOD_NS / 2.0);
      check_known("scan_out", $isunknown(scan_out), k);
      if (k >= TREADY_EDGE)
        check_known("s_axis_tready", $isunknown(s_axis_tready), k);
      if (k >= WORD_EDGE) begin
        check_known("edge_code", $isunknown(edge_code), k);
        check_known("edge_suppress", $isunknown(edge_suppress), k);
      end
      if (k == RESET_CYCLES) begin
        rst_core_n = 1'b1;
        rst_dfe_n = 1'b1;
      end
    end

    if (failures == 0) begin
      $display("reset_x: TREADY known from core edge %0d and the edge word from edge %0d of a %0d-cycle reset, through %0d idle cycles after it",
               TREADY_EDGE, WORD_EDGE, RESET_CYCLES, IDLE_CYCLES);
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
