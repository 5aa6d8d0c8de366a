// Reset synchronizer with a bypass for scan test.
module pec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Both assertion and release are synchronized, so the clock must run during reset
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  // Port drives the reset directly in test mode so that scan controls it
  assign reset = test_mode ? ~rst_n : stage2;

endmodule
