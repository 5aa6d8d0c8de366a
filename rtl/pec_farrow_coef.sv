// Parabolic Farrow coefficients for phase and amplitude.
module pec_farrow_coef (
  input  logic             clk,              // clk_core, ungated
  input  logic             reset,
  input  logic [3:0][31:0] history,          // [3] x[n-1], [2] x[n], [1] x[n+1], [0] x[n+2]
  input  logic [3:0]       history_valid,
  output logic             coef_valid,
  output logic [17:0]      phase_c2,
  output logic [18:0]      phase_c1,
  output logic [15:0]      phase_base,
  output logic [17:0]      amplitude_c2,
  output logic [18:0]      amplitude_c1,
  output logic [15:0]      amplitude_base
);

  logic [15:0] phase_e0;
  logic [15:0] phase_e1;
  logic [15:0] phase_e2;
  logic [17:0] phase_c2_next;
  logic [18:0] phase_c1_next;
  logic [16:0] amplitude_e0;
  logic [16:0] amplitude_e1;
  logic [16:0] amplitude_e2;
  logic [17:0] amplitude_c2_next;
  logic [18:0] amplitude_c1_next;

  // PHASE
  // Differences wrap to 16 bits and are read as signed
  assign phase_e0 = history[2][31:16] - history[3][31:16];
  assign phase_e1 = history[1][31:16] - history[2][31:16];
  assign phase_e2 = history[0][31:16] - history[1][31:16];

  assign phase_c2_next = {{2{phase_e2[15]}}, phase_e2} - {{2{phase_e0[15]}}, phase_e0};
  assign phase_c1_next = {{2{phase_e1[15]}}, phase_e1, 1'b0} - {phase_c2_next[17], phase_c2_next};

  // AMPLITUDE
  assign amplitude_e0 = {1'b0, history[2][15:0]} - {1'b0, history[3][15:0]};
  assign amplitude_e1 = {1'b0, history[1][15:0]} - {1'b0, history[2][15:0]};
  assign amplitude_e2 = {1'b0, history[0][15:0]} - {1'b0, history[1][15:0]};

  assign amplitude_c2_next = {amplitude_e2[16], amplitude_e2} - {amplitude_e0[16], amplitude_e0};
  assign amplitude_c1_next = {amplitude_e1[16], amplitude_e1, 1'b0} - {amplitude_c2_next[17], amplitude_c2_next};

  // COEFFICIENT REGISTERS
  always_ff @(posedge clk) begin
    phase_c2 <= phase_c2_next;
    phase_c1 <= phase_c1_next;
    phase_base <= history[2][31:16];
    amplitude_c2 <= amplitude_c2_next;
    amplitude_c1 <= amplitude_c1_next;
    amplitude_base <= history[2][15:0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      coef_valid <= 1'b0;
    else
      coef_valid <= &history_valid;
  end

endmodule
