// Parabolic Farrow evaluation by Horner's rule in four register stages.
module pec_horner #(
  parameter bit SATURATE = 1'b0  // 1: clamp to 0..65535 (amplitude), 0: wrap modulo 2^16 (phase)
) (
  input  logic               clk,
  input  logic signed [17:0] c2,        // stage a, together with mu
  input  logic        [16:0] mu,        // U1.16
  input  logic signed [18:0] c1,        // one cycle after c2
  input  logic        [16:0] mu_late,   // mu, two cycles after c2
  input  logic        [15:0] base,      // three cycles after c2
  output logic        [15:0] y          // registered four cycles after c2
);

  // STAGE A: C2 * MU PARTIAL PRODUCTS
  logic signed [26:0] c2_mu_high;
  logic signed [25:0] c2_mu_low;

  always_ff @(posedge clk) begin
    c2_mu_high <= c2 * $signed({1'b0, mu[16:8]});
    c2_mu_low <= c2 * $signed({1'b0, mu[7:0]});
  end

  // STAGE B: U
  // C1 is added below the shift, so the floor of C2 * mu / 2^16 and the add form one carry-save sum.
  logic signed [35:0] u_sum;
  logic signed [19:0] u;

  assign u_sum = (36'(c2_mu_high) <<< 8) + 36'(c2_mu_low) + (36'(c1) <<< 16);

  always_ff @(posedge clk) begin
    u <= 20'(u_sum >>> 16);
  end

  // STAGE C: U * MU PARTIAL PRODUCTS
  logic signed [28:0] u_mu_high;
  logic signed [27:0] u_mu_low;

  always_ff @(posedge clk) begin
    u_mu_high <= u * $signed({1'b0, mu_late[16:8]});
    u_mu_low <= u * $signed({1'b0, mu_late[7:0]});
  end

  // STAGE D: Y = BASE + V
  logic signed [36:0] y_sum;  // 2^17 * y

  assign y_sum = (37'(u_mu_high) <<< 8) + 37'(u_mu_low) + $signed({4'b0, base, 17'b0});

  if (SATURATE) begin : g_clamp
    always_ff @(posedge clk) begin
      if (y_sum < 0)
        y <= '0;
      else if (y_sum >= 37'sh2_0000_0000)
        y <= '1;
      else
        y <= 16'(y_sum >>> 17);
    end
  end else begin : g_wrap
    always_ff @(posedge clk) begin
      y <= 16'(y_sum >>> 17);
    end
  end

endmodule
