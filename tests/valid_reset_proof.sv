// Formal harness comparing lane 1's valid path with and without the first phase step's valid reset.
module valid_reset_proof #(
  parameter int RESET_EDGES = 7         // shortest functional core reset, in lane clock edges
) (
  input logic clk,                      // lane 1's gated clock, which runs on every core edge in reset
  input logic reset,
  input logic coef_valid
);

  // RESET LENGTH
  // A reset at the specification's minimum length holds the synchronizer input low for 8 core cycles, which
  // at least 7 edges sample, and the functional reset is that run of edges delayed by three flops.
  logic       reset_last;
  logic [3:0] reset_run;

  always_ff @(posedge clk) begin
    reset_last <= reset;
    if (!reset)
      reset_run <= '0;
    else if (reset_run != 4'hF)
      reset_run <= reset_run + 4'd1;
  end

  always_comb begin
    assume (reset || reset_run == '0 || reset_run >= RESET_EDGES);
    // the coefficient stage clears its valid bit on the same reset edges
    assume (!(reset_last && coef_valid));
  end

  // VALID PATHS
  // The data inputs are held at 0, so only the valid delays remain after optimization.
  logic [3:0] gold_valid;
  logic [3:0] gate_valid;

  pec_phase_step #(.CENTER(32768), .FIRST(1'b1), .FORWARD_PHASE(1'b1)) u_gold_step0 (
    .clk(clk), .reset(reset), .valid_in(coef_valid), .mu_in(17'd32768), .phase_in('0), .amplitude_in('0),
    .valid_out(gold_valid[0]), .mu_out(), .phase_out(), .amplitude_out()
  );

  pec_phase_step_mutant #(.CENTER(32768), .FIRST(1'b1), .FORWARD_PHASE(1'b1)) u_gate_step0 (
    .clk(clk), .reset(reset), .valid_in(coef_valid), .mu_in(17'd32768), .phase_in('0), .amplitude_in('0),
    .valid_out(gate_valid[0]), .mu_out(), .phase_out(), .amplitude_out()
  );

  for (genvar i = 1; i < 3; i++) begin : g_step
    pec_phase_step #(.CENTER(32768), .FIRST(1'b0), .FORWARD_PHASE(i < 2)) u_gold (
      .clk(clk), .reset(reset), .valid_in(gold_valid[i - 1]), .mu_in('0), .phase_in('0), .amplitude_in('0),
      .valid_out(gold_valid[i]), .mu_out(), .phase_out(), .amplitude_out()
    );

    pec_phase_step #(.CENTER(32768), .FIRST(1'b0), .FORWARD_PHASE(i < 2)) u_gate (
      .clk(clk), .reset(reset), .valid_in(gate_valid[i - 1]), .mu_in('0), .phase_in('0), .amplitude_in('0),
      .valid_out(gate_valid[i]), .mu_out(), .phase_out(), .amplitude_out()
    );
  end

  pec_amplitude u_gold_amplitude (
    .clk(clk), .reset(reset), .valid_in(gold_valid[2]), .mu_in('0), .amplitude_in('0),
    .valid_out(gold_valid[3]), .mu_out(), .amplitude()
  );

  pec_amplitude u_gate_amplitude (
    .clk(clk), .reset(reset), .valid_in(gate_valid[2]), .mu_in('0), .amplitude_in('0),
    .valid_out(gate_valid[3]), .mu_out(), .amplitude()
  );

  // The lane's own valid delay and suppress follow the amplitude stage's valid alone.
  always_comb
    assert (gold_valid[3] == gate_valid[3]);

endmodule
