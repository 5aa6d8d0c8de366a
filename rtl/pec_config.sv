// Configuration beat decode, LANE_ENABLE register and table write requests.
module pec_config (
  input  logic        clk,              // clk_core, ungated
  input  logic        reset,
  input  logic        transmit_off,
  input  logic [3:0]  stream_target,    // beat bits [63:60]
  input  logic [7:0]  stream_address,   // beat bits [39:32]
  input  logic [31:0] stream_data,      // beat bits [31:0]
  input  logic        stream_user,
  input  logic        stream_valid,
  input  logic        first_half,
  output logic [2:0]  lane_enable,
  output logic [2:0]  write_pending,    // to the lane gate enables, one cycle ahead of the writes
  output logic        width_write,      // all three width-map copies
  output logic [2:0]  inl_rise_write,
  output logic [2:0]  inl_fall_write,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [3:0] TARGET_REGISTER = 4'd0;
  localparam logic [3:0] TARGET_WIDTH_MAP = 4'd1;
  localparam logic [7:0] ADDRESS_LANE_ENABLE = 8'h00;

  logic        decode_valid;
  logic [3:0]  decode_target;
  logic [7:0]  decode_address;
  logic [31:0] decode_data;
  logic        decode_width;
  logic [2:0]  decode_rise;
  logic [2:0]  decode_fall;

  // DECODE REGISTER
  // A beat is taken once, in the first core cycle after its clk_dfe edge, and only in OFF
  always_ff @(posedge clk) begin
    if (reset)
      decode_valid <= 1'b0;
    else
      decode_valid <= stream_valid & stream_user & first_half & transmit_off;
  end

  always_ff @(posedge clk) begin
    decode_target <= stream_target;
    decode_address <= stream_address;
    decode_data <= stream_data;
  end

  // TABLE SELECT
  assign decode_width = decode_valid & (decode_target == TARGET_WIDTH_MAP);

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      decode_rise[lane] = decode_valid & (decode_target == 4'(2 + 2 * lane));
      decode_fall[lane] = decode_valid & (decode_target == 4'(3 + 2 * lane));
    end
  end

  assign write_pending = {3{decode_width}} | decode_rise | decode_fall;

  // WRITE REGISTERS
  // Not reset, so that a table write decoded just before a core reset still completes
  always_ff @(posedge clk) begin
    width_write <= decode_width;
    inl_rise_write <= decode_rise;
    inl_fall_write <= decode_fall;
    write_address <= decode_address;
    write_data <= decode_data;
  end

  // LANE_ENABLE
  always_ff @(posedge clk) begin
    if (reset)
      lane_enable <= 3'b111;
    else if (decode_valid && decode_target == TARGET_REGISTER && decode_address == ADDRESS_LANE_ENABLE)
      lane_enable <= decode_data[2:0];
  end

endmodule
