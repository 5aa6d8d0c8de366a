// Stream receive register and handshake on clk_dfe.
module pec_stream_rx (
  input  logic        clk,                // clk_dfe
  input  logic        dfe_request,        // synchronized dfe reset
  input  logic        core_reset_active,  // core reset request, delay chain or functional reset
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,
  output logic [63:0] stream_data,
  output logic        stream_user,
  output logic        stream_valid,
  output logic        dfe_phase           // toggles on every clk_dfe edge
);

  logic dfe_reset;
  logic reset_active;

  // RESET DELAY
  always_ff @(posedge clk) begin
    dfe_reset <= dfe_request;
  end

  // HANDSHAKE
  // TREADY falls at the first clk_dfe edge after any request, ahead of either functional reset
  assign reset_active = dfe_request | dfe_reset | core_reset_active;

  always_ff @(posedge clk) begin
    if (dfe_reset)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= ~reset_active;
  end

  // STREAM REGISTER
  always_ff @(posedge clk) begin
    stream_data <= s_axis_tdata;
    stream_user <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (dfe_reset)
      stream_valid <= 1'b0;
    else
      stream_valid <= s_axis_tvalid & s_axis_tready;
  end

  // PHASE TOGGLE
  always_ff @(posedge clk) begin
    if (dfe_reset)
      dfe_phase <= 1'b0;
    else
      dfe_phase <= ~dfe_phase;
  end

endmodule
