// Amplitude evaluation at the final pulse center, saturated for the width-map index.
module pec_amplitude (
  input  logic        clk,
  input  logic        reset,
  input  logic        valid_in,
  input  logic [16:0] mu_in,
  input  logic [52:0] amplitude_in,   // {c2, c1, base}
  output logic        valid_out,
  output logic [16:0] mu_out,
  output logic [15:0] amplitude       // drives the width-map read address
);

  // PIPELINE SIDE
  logic [3:0]  valid_delay;
  logic [16:0] mu_delay [4];
  logic [18:0] c1_delay;
  logic [15:0] base_delay [3];

  always_ff @(posedge clk) begin
    if (reset)
      valid_delay <= '0;
    else
      valid_delay <= {valid_delay[2:0], valid_in};
  end

  always_ff @(posedge clk) begin
    mu_delay[0] <= mu_in;
    for (int i = 1; i < 4; i++) begin
      mu_delay[i] <= mu_delay[i - 1];
    end
    c1_delay <= amplitude_in[34:16];
    base_delay[0] <= amplitude_in[15:0];
    base_delay[1] <= base_delay[0];
    base_delay[2] <= base_delay[1];
  end

  assign valid_out = valid_delay[3];
  assign mu_out = mu_delay[3];

  // EVALUATION
  pec_horner #(
    .SATURATE (1'b1)
  ) u_horner (
    .clk     (clk),
    .c2      (amplitude_in[52:35]),
    .mu      (mu_in),
    .c1      (c1_delay),
    .mu_late (mu_delay[1]),
    .base    (base_delay[2]),
    .y       (amplitude)
  );

endmodule
