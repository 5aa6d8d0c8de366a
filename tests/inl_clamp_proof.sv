// Formal harness bounding lane 1's corrected rise code below the top clamp whenever the lane sends a pulse.
module inl_clamp_proof #(
  parameter bit FALL = 1'b0             // 1: the fall code instead, which does reach the clamp
) (
  input logic        clk,
  input logic        reset,
  input logic        coef_valid,
  input logic [17:0] phase_c2,
  input logic [18:0] phase_c1,
  input logic [15:0] phase_base,
  input logic [17:0] amplitude_c2,
  input logic [18:0] amplitude_c1,
  input logic [15:0] amplitude_base,
  input logic        lane_enable,
  input logic        width_write,
  input logic [7:0]  width_address,
  input logic [31:0] width_data,
  input logic        inl_rise_write,
  input logic        inl_fall_write,
  input logic [5:0]  inl_address,
  input logic [27:0] inl_data
);

  localparam logic [11:0] LAST_CODE = 12'd3071;

  logic [11:0] rise;
  logic [11:0] fall;
  logic        suppress;

  // The Horner evaluations and the table memories are cut out, so phase, amplitude and every table word
  // take any value in every cycle.
  pec_lane #(
    .LANE       (1),
    .ITERATIONS (3)
  ) u_lane (
    .clk            (clk),
    .reset          (reset),
    .coef_valid     (coef_valid),
    .phase_c2       (phase_c2),
    .phase_c1       (phase_c1),
    .phase_base     (phase_base),
    .amplitude_c2   (amplitude_c2),
    .amplitude_c1   (amplitude_c1),
    .amplitude_base (amplitude_base),
    .lane_enable    (lane_enable),
    .width_write    (width_write),
    .width_address  (width_address),
    .width_data     (width_data),
    .inl_rise_write (inl_rise_write),
    .inl_fall_write (inl_fall_write),
    .inl_address    (inl_address),
    .inl_data       (inl_data),
    .rise           (rise),
    .fall           (fall),
    .suppress       (suppress)
  );

  // The clamp gives exactly the last code, so a sent rise below it never came from the clamp.
  always_comb
    assert (suppress || (FALL ? fall : rise) != LAST_CODE);

endmodule
