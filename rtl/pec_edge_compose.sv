// Rising and falling edge positions at the pulse center minus and plus half the width.
module pec_edge_compose #(
  parameter int LANE = 0
) (
  input  logic [16:0] mu,
  input  logic [15:0] width,      // 1/64 fine code
  output logic [11:0] rise,       // {slot, fine}
  output logic [11:0] fall,
  output logic        empty       // before the converter correction
);

  // The positions are not registered here: they drive the converter tables' addresses,
  // whose own input registers take them at c28.

  // Slot k's center sits 65536 * (1 - k) above slot 0's in units of 1/64 code.
  localparam int SLOT_OFFSET = 65536 * (1 - LANE);

  int center_rounded;  // 2 * Pc64 + 64
  int rise_sum;
  int fall_sum;

  assign center_rounded = 6 * int'(mu) + 2 * SLOT_OFFSET + 64;
  assign rise_sum = center_rounded - int'(width);
  assign fall_sum = center_rounded + int'(width);
  assign rise = 12'(rise_sum >>> 7);
  assign fall = 12'(fall_sum >>> 7);

  // The width is never negative, so the fall can only reach the rise by being equal to it.
  assign empty = (fall == rise);

endmodule
