// One phase evaluation at the current pulse center, followed by the center move.
module pec_phase_step #(
  parameter int CENTER = 32768,        // nominal center mu0 of the lane
  parameter bit FIRST = 1'b0,          // mu_in is the constant nominal center
  parameter bit FORWARD_PHASE = 1'b1   // a further step needs the phase coefficients
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        valid_in,
  input  logic [16:0] mu_in,
  input  logic [52:0] phase_in,        // {c2, c1, base}
  input  logic [52:0] amplitude_in,    // {c2, c1, base}
  output logic        valid_out,
  output logic [16:0] mu_out,
  output logic [52:0] phase_out,
  output logic [52:0] amplitude_out
);

  // VALID AND AMPLITUDE COEFFICIENTS
  logic [4:0]  valid_delay;
  logic [52:0] amplitude_delay [5];

  always_ff @(posedge clk) begin
    if (reset)
      valid_delay <= '0;
    else
      valid_delay <= {valid_delay[3:0], valid_in};
  end

  always_ff @(posedge clk) begin
    amplitude_delay[0] <= amplitude_in;
    for (int i = 1; i < 5; i++) begin
      amplitude_delay[i] <= amplitude_delay[i - 1];
    end
  end

  assign valid_out = valid_delay[4];
  assign amplitude_out = amplitude_delay[4];

  // PHASE COEFFICIENTS
  logic [18:0] phase_c1;     // stage a copy
  logic [15:0] phase_base;   // stage c copy

  if (FORWARD_PHASE) begin : g_forward
    logic [52:0] phase_delay [5];

    always_ff @(posedge clk) begin
      phase_delay[0] <= phase_in;
      for (int i = 1; i < 5; i++) begin
        phase_delay[i] <= phase_delay[i - 1];
      end
    end

    assign phase_c1 = phase_delay[0][34:16];
    assign phase_base = phase_delay[2][15:0];
    assign phase_out = phase_delay[4];
  end else begin : g_last
    logic [18:0] c1_delay;
    logic [15:0] base_delay [3];

    always_ff @(posedge clk) begin
      c1_delay <= phase_in[34:16];
      base_delay[0] <= phase_in[15:0];
      base_delay[1] <= base_delay[0];
      base_delay[2] <= base_delay[1];
    end

    assign phase_c1 = c1_delay;
    assign phase_base = base_delay[2];
    assign phase_out = '0;
  end

  // MU FOR THE SECOND MULTIPLY
  logic [16:0] mu_late;

  if (FIRST) begin : g_fixed_mu
    assign mu_late = mu_in;
  end else begin : g_mu_delay
    logic [16:0] mu_delay [2];

    always_ff @(posedge clk) begin
      mu_delay[0] <= mu_in;
      mu_delay[1] <= mu_delay[0];
    end

    assign mu_late = mu_delay[1];
  end

  // STAGES A TO D: PHASE AT MU
  logic [15:0] phase;

  pec_horner #(
    .SATURATE (1'b0)
  ) u_horner (
    .clk     (clk),
    .c2      (phase_in[52:35]),
    .mu      (mu_in),
    .c1      (phase_c1),
    .mu_late (mu_late),
    .base    (phase_base),
    .y       (phase)
  );

  // STAGE E: CENTER MOVE
  // The product of the signed phase with -21846 equals -phi_s * 21846, including phi_s = -32768.
  logic signed [31:0] center_move;

  assign center_move = $signed(phase) * -32'sd21846;

  always_ff @(posedge clk) begin
    mu_out <= 17'(CENTER + (center_move >>> 16));
  end

endmodule
