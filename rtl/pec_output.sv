// Edge word register at the east edge. It takes each lane's corrected edges and suppress
// unregistered from the lane, at c31.
module pec_output (
  input  logic             clk,          // output region's gated clock
  input  logic             reset,
  input  logic [2:0]       lane_enable,
  input  logic [2:0][11:0] rise,
  input  logic [2:0][11:0] fall,
  input  logic [2:0]       suppress,
  output logic [71:0]      edge_code,
  output logic [2:0]       edge_suppress
);

  logic [2:0]  suppress_next;
  logic [71:0] code_next;

  // CLEAR SUPPRESSED LANES
  // A disabled lane's gate stays closed, so its outputs are stale and LANE_ENABLE is applied here too
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      suppress_next[lane] = suppress[lane] | ~lane_enable[lane];
      code_next[24 * lane +: 12] = suppress_next[lane] ? 12'd0 : rise[lane];
      code_next[24 * lane + 12 +: 12] = suppress_next[lane] ? 12'd0 : fall[lane];
    end
  end

  // EDGE WORD
  always_ff @(posedge clk) begin
    if (reset) begin
      edge_code <= '0;
      edge_suppress <= 3'b111;
    end else begin
      edge_code <= code_next;
      edge_suppress <= suppress_next;
    end
  end

endmodule
