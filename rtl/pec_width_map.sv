// Pulse width from the amplitude, by table read and linear interpolation.
module pec_width_map (
  input  logic        clk,
  input  logic [15:0] amplitude,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_data,
  output logic [15:0] width          // 1/64 fine code
);

  // TABLE READ
  logic [7:0]  address;
  logic [31:0] read_data;

  assign address = table_write ? table_address : amplitude[15:8];

  pec_sram_256x32 u_table (
    .clk   (clk),
    .ce    (1'b1),
    .we    (table_write),
    .addr  (address),
    .wdata (table_data),
    .rdata (read_data)
  );

  // READ DATA REGISTER
  logic [7:0]         fraction_read;
  logic [7:0]         fraction;
  logic signed [15:0] slope;
  logic [15:0]        value;

  always_ff @(posedge clk) begin
    fraction_read <= amplitude[7:0];
    fraction <= fraction_read;
    slope <= read_data[31:16];
    value <= read_data[15:0];
  end

  // SLOPE * FRACTION PARTIAL PRODUCTS
  logic signed [20:0] product_high;
  logic signed [20:0] product_low;
  logic [15:0]        value_product;

  always_ff @(posedge clk) begin
    product_high <= slope * $signed({1'b0, fraction[7:4]});
    product_low <= slope * $signed({1'b0, fraction[3:0]});
    value_product <= value;
  end

  // INTERPOLATED AND CLAMPED WIDTH
  logic signed [25:0] width_sum;  // 256 * W

  assign width_sum = (26'(product_high) <<< 4) + 26'(product_low) + $signed({2'b0, value_product, 8'b0});

  always_ff @(posedge clk) begin
    if (width_sum < 0)
      width <= '0;
    else if (width_sum >= 26'sh100_0000)
      width <= '1;
    else
      width <= 16'(width_sum >>> 8);
  end

endmodule
