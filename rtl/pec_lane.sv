// One lane: center iterations, amplitude, width map, edge compose and converter correction.
module pec_lane #(
  parameter int LANE = 0,
  parameter int ITERATIONS = 2
) (
  input  logic        clk,              // lane k's gated clock
  input  logic        reset,            // functional core reset, synchronous, active high
  input  logic        coef_valid,       // interval valid, registered at c4
  input  logic [17:0] phase_c2,         // signed
  input  logic [18:0] phase_c1,         // signed
  input  logic [15:0] phase_base,
  input  logic [17:0] amplitude_c2,     // signed
  input  logic [18:0] amplitude_c1,     // signed
  input  logic [15:0] amplitude_base,
  input  logic        lane_enable,
  input  logic        width_write,
  input  logic [7:0]  width_address,
  input  logic [31:0] width_data,
  input  logic        inl_rise_write,   // converter 2k
  input  logic        inl_fall_write,   // converter 2k + 1
  input  logic [5:0]  inl_address,
  input  logic [27:0] inl_data,
  output logic [11:0] rise,             // unregistered, taken by the edge word register at c31
  output logic [11:0] fall,             // unregistered, taken by the edge word register at c31
  output logic        suppress          // unregistered, taken by the edge word register at c31
);

  localparam int CENTER = (LANE == 0) ? 10923 : (LANE == 1) ? 32768 : 54613;

  // PHASE ITERATIONS
  logic        step_valid [ITERATIONS + 1];
  logic [16:0] step_mu [ITERATIONS + 1];
  logic [52:0] step_phase [ITERATIONS + 1];
  logic [52:0] step_amplitude [ITERATIONS + 1];

  assign step_valid[0] = coef_valid;
  assign step_mu[0] = 17'(CENTER);
  assign step_phase[0] = {phase_c2, phase_c1, phase_base};
  assign step_amplitude[0] = {amplitude_c2, amplitude_c1, amplitude_base};

  for (genvar i = 0; i < ITERATIONS; i++) begin : g_step
    pec_phase_step #(
      .CENTER        (CENTER),
      .FIRST         (i == 0),
      .FORWARD_PHASE (i < ITERATIONS - 1)
    ) u_phase_step (
      .clk           (clk),
      .reset         (reset),
      .valid_in      (step_valid[i]),
      .mu_in         (step_mu[i]),
      .phase_in      (step_phase[i]),
      .amplitude_in  (step_amplitude[i]),
      .valid_out     (step_valid[i + 1]),
      .mu_out        (step_mu[i + 1]),
      .phase_out     (step_phase[i + 1]),
      .amplitude_out (step_amplitude[i + 1])
    );
  end

  // AMPLITUDE
  logic        amplitude_valid;
  logic [16:0] amplitude_mu;
  logic [15:0] amplitude;

  pec_amplitude u_amplitude (
    .clk          (clk),
    .reset        (reset),
    .valid_in     (step_valid[ITERATIONS]),
    .mu_in        (step_mu[ITERATIONS]),
    .amplitude_in (step_amplitude[ITERATIONS]),
    .valid_out    (amplitude_valid),
    .mu_out       (amplitude_mu),
    .amplitude    (amplitude)
  );

  // WIDTH MAP
  logic [15:0] width;

  pec_width_map u_width_map (
    .clk           (clk),
    .amplitude     (amplitude),
    .table_write   (width_write),
    .table_address (width_address),
    .table_data    (width_data),
    .width         (width)
  );

  // CENTER AND VALID ALONGSIDE
  logic [16:0] mu_delay [4];    // c24 to c27
  logic [6:0]  valid_delay;     // c24 to c30

  always_ff @(posedge clk) begin
    mu_delay[0] <= amplitude_mu;
    for (int i = 1; i < 4; i++) begin
      mu_delay[i] <= mu_delay[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      valid_delay <= '0;
    else
      valid_delay <= {valid_delay[5:0], amplitude_valid};
  end

  // EDGE COMPOSE
  logic [11:0] rise_position;
  logic [11:0] fall_position;
  logic        empty;

  pec_edge_compose #(
    .LANE (LANE)
  ) u_edge_compose (
    .mu    (mu_delay[3]),
    .width (width),
    .rise  (rise_position),
    .fall  (fall_position),
    .empty (empty)
  );

  // CONVERTER CORRECTION
  pec_inl_correct u_inl_rise (
    .clk           (clk),
    .position      (rise_position),
    .table_write   (inl_rise_write),
    .table_address (inl_address),
    .table_data    (inl_data),
    .corrected     (rise)
  );

  pec_inl_correct u_inl_fall (
    .clk           (clk),
    .position      (fall_position),
    .table_write   (inl_fall_write),
    .table_address (inl_address),
    .table_data    (inl_data),
    .corrected     (fall)
  );

  // SUPPRESS
  // The empty flag comes from the uncorrected positions, because the two converters'
  // corrected codes are not on a common scale.
  // The valid delay is cleared in reset, so the lane suppresses through reset.
  logic [2:0] empty_delay;      // c28 to c30

  always_ff @(posedge clk) begin
    empty_delay <= {empty_delay[1:0], empty};
  end

  assign suppress = ~valid_delay[6] | ~lane_enable | empty_delay[2];

endmodule
