// Behavioural model of the kit's scan flop, for the project's own simulations.
module SDFHx4_ASAP7_75t_R (
  output reg  QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);

endmodule
