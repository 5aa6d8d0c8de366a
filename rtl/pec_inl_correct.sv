// INL correction of one converter's edge position, saturated to the slot range.
// The position comes unregistered from the edge compose: the table's own input register
// samples its address at c28. The corrected code leaves unregistered and is taken by the
// edge word register at c31.
module pec_inl_correct (
  input  logic        clk,
  input  logic [11:0] position,       // {slot, fine}, unregistered
  input  logic        table_write,
  input  logic [5:0]  table_address,
  input  logic [27:0] table_data,
  output logic [11:0] corrected       // unregistered, for the edge word register
);

  // TABLE READ
  logic [5:0]  address;
  logic [27:0] read_data;

  assign address = table_write ? table_address : position[9:4];

  pec_sram_64x28 u_table (
    .clk   (clk),
    .ce    (1'b1),
    .we    (table_write),
    .addr  (address),
    .wdata (table_data),
    .rdata (read_data)
  );

  // READ DATA REGISTER
  logic [11:0]        position_read;
  logic [11:0]        position_data;
  logic signed [11:0] slope;
  logic signed [15:0] value;

  always_ff @(posedge clk) begin
    position_read <= position;
    position_data <= position_read;
    slope <= read_data[27:16];
    value <= read_data[15:0];
  end

  // SLOPE * FRACTION PARTIAL PRODUCTS
  logic signed [13:0] product_high;
  logic signed [13:0] product_low;
  logic signed [15:0] value_product;
  logic [11:0]        position_product;

  always_ff @(posedge clk) begin
    product_high <= slope * $signed({1'b0, position_data[3:2]});
    product_low <= slope * $signed({1'b0, position_data[1:0]});
    value_product <= value;
    position_product <= position_data;
  end

  // CORRECTED POSITION
  // Rounding to whole codes and the add to the position are folded into one sum in units
  // of 1/1024 code, because floor(floor(x / 16) / 64) equals floor(x / 1024).
  int position_sum;

  assign position_sum = (int'(position_product) <<< 10) + (int'(value_product) <<< 4) + (int'(product_high) <<< 2) + int'(product_low) + 512;

  always_comb begin
    if (position_sum < 0)
      corrected = '0;
    else if (position_sum >= 3072 * 1024)
      corrected = 12'd3071;
    else
      corrected = 12'(position_sum >>> 10);
  end

endmodule
