// Miter of the lane's narrow decision against the rule on the clamped codes, for every value of the terms.
module narrow_proof (
  input  logic [11:0]        rise_position,
  input  logic [11:0]        fall_position,
  input  logic signed [15:0] rise_value,
  input  logic signed [15:0] fall_value,
  input  logic signed [13:0] rise_high,
  input  logic signed [13:0] fall_high,
  input  logic signed [13:0] rise_low,
  input  logic signed [13:0] fall_low,
  output logic               equal
);

  // SUMS AND CODES
  // As the INL correction forms them, in 1/1024 code with the rounding offset.
  int          rise_sum;
  int          fall_sum;
  logic [11:0] rise_code;
  logic [11:0] fall_code;
  logic        narrow;

  assign rise_sum = (int'(rise_position) <<< 10) + (int'(rise_value) <<< 4) + (int'(rise_high) <<< 2) + int'(rise_low) + 512;
  assign fall_sum = (int'(fall_position) <<< 10) + (int'(fall_value) <<< 4) + (int'(fall_high) <<< 2) + int'(fall_low) + 512;
  assign rise_code = (rise_sum < 0) ? 12'd0 : (rise_sum >= 3072 * 1024) ? 12'd3071 : 12'(rise_sum >>> 10);
  assign fall_code = (fall_sum < 0) ? 12'd0 : (fall_sum >= 3072 * 1024) ? 12'd3071 : 12'(fall_sum >>> 10);

  // LANE LOGIC
  // narrow_block holds the lane's own lines, cut from the patched RTL by make check-narrow-proof.
  narrow_block u_lane (
    .rise_sum           (24'(rise_sum)),
    .fall_sum           (24'(fall_sum)),
    .rise_term_position (rise_position),
    .fall_term_position (fall_position),
    .rise_term_value    (rise_value),
    .fall_term_value    (fall_value),
    .rise_term_high     (rise_high),
    .fall_term_high     (fall_high),
    .rise_term_low      (rise_low),
    .fall_term_low      (fall_low),
    .narrow             (narrow)
  );

  assign equal = narrow == ({1'b0, fall_code} < {1'b0, rise_code} + 13'd16);

endmodule
