// Sample history filled from the clk_dfe stream register, one sample per core cycle.
module pec_unpack (
  input  logic             clk,            // clk_core, ungated
  input  logic             reset,
  input  logic             transmit_on,
  input  logic [63:0]      stream_data,
  input  logic             stream_user,
  input  logic             stream_valid,
  input  logic             dfe_phase,
  output logic             first_half,     // first core cycle after the beat's clk_dfe edge
  output logic [3:0][31:0] history,        // [0] newest
  output logic [3:0]       history_valid
);

  logic        dfe_phase_seen;
  logic [31:0] sample;
  logic        sample_valid;

  // BEAT HALF
  // The copy lags the toggle by one core edge, so they differ only in the first half of a clk_dfe cycle
  always_ff @(posedge clk) begin
    dfe_phase_seen <= dfe_phase;
  end

  assign first_half = dfe_phase ^ dfe_phase_seen;

  // SAMPLE SELECT
  assign sample = first_half ? stream_data[31:0] : stream_data[63:32];
  assign sample_valid = stream_valid & ~stream_user & transmit_on;

  // HISTORY
  always_ff @(posedge clk) begin
    history[0] <= sample;
    history[1] <= history[0];
    history[2] <= history[1];
    history[3] <= history[2];
  end

  always_ff @(posedge clk) begin
    if (reset)
      history_valid <= '0;
    else
      history_valid <= {history_valid[2:0], sample_valid};
  end

endmodule
