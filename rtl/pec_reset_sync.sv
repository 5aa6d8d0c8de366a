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

  // TEST BYPASS

  // In test mode the port drives the reset directly so that scan controls it. The bypass is built from kit
  // cells, because a mux written as logic gets a consensus term that lets the raw reset past the synchronizer
  // even with test_mode at 0.
  logic port_reset;
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_port_inverter (
    .A(rst_n),
    .Y(port_reset)
  );

  INVx1_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(test_mode_n)
  );

  // reset = port_reset & test_mode | stage2 & ~test_mode
  AO22x2_ASAP7_75t_R u_bypass (
    .A1(port_reset),
    .A2(test_mode),
    .B1(stage2),
    .B2(test_mode_n),
    .Y (reset)
  );

endmodule
