`timescale 1ns/10ps

module scan_shift_tb;

  // SIZES
  localparam real PERIOD_NS = 10.0;                     // scan_clk, 100 MHz
  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 256;                    // pattern bits checked past the longest chain

  // DESIGN
  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               s_axis_tready;
  wire  [71:0]       edge_code;
  wire  [2:0]        edge_suppress;

  // Both functional clocks stay low, so every flop that shifts is clocked through a root mux.
  pec dut (
    .clk_core      (1'b0),
    .clk_dfe       (1'b0),
    .scan_clk      (scan_clk),
    .rst_core_n    (1'b1),
    .rst_dfe_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tready (s_axis_tready),
    .tx_on         (1'b0),
    .edge_code     (edge_code),
    .edge_suppress (edge_suppress)
  );

  // EXPECTED LENGTHS
  int expected [CHAINS];
  int longest = 0;
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = 0;
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length)) begin
        $display("SCAN SHIFT FAIL no expected length for chain %0d (+chain%0d=N)", chain, chain);
        $finish;
      end
      expected[chain] = length;
      if (expected[chain] < 1 || expected[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL chain %0d length %0d out of range", chain, expected[chain]);
        $finish;
      end
      if (expected[chain] > longest)
        longest = expected[chain];
    end
  end

  // SHIFT
  // scan_in changes at the falling edge and scan_out is sampled just before the rising edge, so the bit
  // that entered at cycle t is seen at cycle t + length.
  logic [CHAINS-1:0] sent     [MAX_LENGTH + EXTRA_CYCLES];
  logic [CHAINS-1:0] received [MAX_LENGTH + EXTRA_CYCLES];
  int cycles;

  initial begin
    #1;
    cycles = longest + EXTRA_CYCLES;
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
      #(PERIOD_NS / 2.0 - 0.1);
      received[cycle] = scan_out;
      #0.1;
      scan_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
    check();
    $finish;
  end

  // CHECK
  // A chain passes when scan_out repeats scan_in exactly its length later, with no unknown bit. The lag at which
  // it does match, straight or inverted, is printed to help find the fault.
  function automatic bit delayed_copy(int chain, int lag, bit invert);
    for (int cycle = lag; cycle < cycles; cycle++)
      if (received[cycle][chain] !== (sent[cycle - lag][chain] ^ invert))
        return 0;
    return 1;
  endfunction

  function automatic string measured(int chain);
    for (int lag = 1; lag <= longest + EXTRA_CYCLES / 2; lag++) begin
      if (delayed_copy(chain, lag, 0))
        return $sformatf("%0d", lag);
      if (delayed_copy(chain, lag, 1))
        return $sformatf("%0d inverted", lag);
    end
    return "none";
  endfunction

  task automatic check();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (delayed_copy(chain, expected[chain], 0)) begin
        $display("chain %0d length %0d PASS", chain, expected[chain]);
      end else begin
        failures++;
        $display("chain %0d length %0d FAIL (measured %s)", chain, expected[chain], measured(chain));
      end
    end
    $display("%0d cycles shifted, %0d of %0d chains failed", cycles, failures, CHAINS);
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
  endtask

endmodule
