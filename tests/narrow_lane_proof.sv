// Formal harness holding each patched lane's narrow decision to the rule on its clamped codes.
module narrow_lane_proof (
  input  logic              clk,
  input  logic              reset,
  input  logic              coef_valid,
  input  logic [17:0]       phase_c2,
  input  logic [18:0]       phase_c1,
  input  logic [15:0]       phase_base,
  input  logic [17:0]       amplitude_c2,
  input  logic [18:0]       amplitude_c1,
  input  logic [15:0]       amplitude_base,
  input  logic [2:0]        lane_enable,
  input  logic [2:0]        width_write,
  input  logic [7:0]        width_address,
  input  logic [31:0]       width_data,
  input  logic [2:0]        inl_rise_write,
  input  logic [2:0]        inl_fall_write,
  input  logic [5:0]        inl_address,
  input  logic [27:0]       inl_data
);

  localparam int NARROW_CODES = 16;
  localparam int LAST_CODE = 3071;

  // REFERENCE CORRECTION
  // The slope product Si * g reaches the sum as two partial products, 4 * high + low.
  function automatic logic [11:0] corrected_code(
    input logic        [11:0] position,
    input logic signed [15:0] value,
    input logic signed [13:0] high,
    input logic signed [13:0] low
  );
    logic signed [31:0] slope_product;
    logic signed [31:0] correction_64;
    logic signed [31:0] correction;
    logic signed [31:0] code;

    slope_product = 32'(high) * 4 + 32'(low);
    correction_64 = 32'(value) + (slope_product >>> 4);
    correction = (correction_64 + 32) >>> 6;
    code = $signed({20'd0, position}) + correction;

    if (code < 0)
      return 12'd0;
    else if (code > LAST_CODE)
      return 12'(LAST_CODE);
    else
      return code[11:0];
  endfunction

  // LANES
  // No assumption is made and every register starts free, so the terms cover their whole ranges and
  // the clamp cases that legal traffic never reaches.
  for (genvar k = 0; k < 3; k++) begin : g_lane
    logic [11:0] rise;
    logic [11:0] fall;
    logic        suppress;
    logic        narrow;
    logic [11:0] rise_reference;
    logic [11:0] fall_reference;

    pec_lane #(
      .LANE (k)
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
      .lane_enable    (lane_enable[k]),
      .width_write    (width_write[k]),
      .width_address  (width_address),
      .width_data     (width_data),
      .inl_rise_write (inl_rise_write[k]),
      .inl_fall_write (inl_fall_write[k]),
      .inl_address    (inl_address),
      .inl_data       (inl_data),
      .rise           (rise),
      .fall           (fall),
      .suppress       (suppress),
      .narrow         (narrow)
    );

    assign rise_reference = corrected_code(u_lane.rise_term_position, u_lane.rise_term_value,
                                           u_lane.rise_term_high, u_lane.rise_term_low);
    assign fall_reference = corrected_code(u_lane.fall_term_position, u_lane.fall_term_value,
                                           u_lane.fall_term_high, u_lane.fall_term_low);

    // The rule is taken on the lane's codes, which the first two assertions hold to the reference.
    // Taken on the reference codes, it took the solver ten times as long.
    always_comb begin
      rise_code: assert (rise == rise_reference);
      fall_code: assert (fall == fall_reference);
      narrow_rule: assert (narrow == ({1'b0, fall} < {1'b0, rise} + 13'(NARROW_CODES)));
    end
  end

endmodule
