// RF-PWM edge calculator top level.
module pec #(
  parameter int ITERATIONS = 3
) (
  input  logic        clk_core,
  input  logic        clk_dfe,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_dfe_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,        // stitched after placement
  output logic [15:0] scan_out,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,
  input  logic        tx_on,
  output logic [71:0] edge_code,
  output logic [2:0]  edge_suppress
);

  logic             core_clk;
  logic             dfe_clk;
  logic [2:0]       lane_clk;
  logic             output_clk;

  logic             core_request;
  logic             dfe_request;
  logic             core_reset;
  logic             core_reset_active;

  logic [63:0]      stream_data;
  logic             stream_user;
  logic             stream_valid;
  logic             dfe_phase;
  logic             first_half;
  logic [3:0][31:0] history;
  logic [3:0]       history_valid;

  logic             transmit_on;
  logic             transmit_off;
  logic [2:0]       lane_gate_enable;
  logic             output_gate_enable;

  logic [2:0]       lane_enable;
  logic [2:0]       write_pending;
  logic             width_write;
  logic [2:0]       inl_rise_write;
  logic [2:0]       inl_fall_write;
  logic [7:0]       write_address;
  logic [31:0]      write_data;

  logic             coef_valid;
  logic [17:0]      phase_c2;
  logic [18:0]      phase_c1;
  logic [15:0]      phase_base;
  logic [17:0]      amplitude_c2;
  logic [18:0]      amplitude_c1;
  logic [15:0]      amplitude_base;

  logic [2:0][11:0] lane_rise;
  logic [2:0][11:0] lane_fall;
  logic [2:0]       lane_suppress;

  // SCAN
  assign scan_out = '0;

  // CLOCK ROOTS
  pec_clock_mux u_clock_mux_core (
    .clk_func(clk_core),
    .clk_test(scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  pec_clock_mux u_clock_mux_dfe (
    .clk_func(clk_dfe),
    .clk_test(scan_clk),
    .select  (test_mode),
    .clk_out (dfe_clk)
  );

  // REGIONAL GATES
  pec_clock_gate u_gate_lane0 (
    .clk        (core_clk),
    .enable     (lane_gate_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (lane_clk[0])
  );

  pec_clock_gate u_gate_lane1 (
    .clk        (core_clk),
    .enable     (lane_gate_enable[1]),
    .test_enable(scan_en),
    .gated_clk  (lane_clk[1])
  );

  pec_clock_gate u_gate_lane2 (
    .clk        (core_clk),
    .enable     (lane_gate_enable[2]),
    .test_enable(scan_en),
    .gated_clk  (lane_clk[2])
  );

  pec_clock_gate u_gate_out (
    .clk        (core_clk),
    .enable     (output_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  // RESET SYNCHRONIZERS
  pec_reset_sync u_reset_sync_core (
    .clk      (core_clk),
    .rst_n    (rst_core_n),
    .test_mode(test_mode),
    .reset    (core_request)
  );

  pec_reset_sync u_reset_sync_dfe (
    .clk      (dfe_clk),
    .rst_n    (rst_dfe_n),
    .test_mode(test_mode),
    .reset    (dfe_request)
  );

  // INPUT REGION
  pec_stream_rx u_stream_rx (
    .clk              (dfe_clk),
    .dfe_request      (dfe_request),
    .core_reset_active(core_reset_active),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tready    (s_axis_tready),
    .stream_data      (stream_data),
    .stream_user      (stream_user),
    .stream_valid     (stream_valid),
    .dfe_phase        (dfe_phase)
  );

  pec_unpack u_unpack (
    .clk          (core_clk),
    .reset        (core_reset),
    .transmit_on  (transmit_on),
    .stream_data  (stream_data),
    .stream_user  (stream_user),
    .stream_valid (stream_valid),
    .dfe_phase    (dfe_phase),
    .first_half   (first_half),
    .history      (history),
    .history_valid(history_valid)
  );

  pec_farrow_coef u_farrow_coef (
    .clk           (core_clk),
    .reset         (core_reset),
    .history       (history),
    .history_valid (history_valid),
    .coef_valid    (coef_valid),
    .phase_c2      (phase_c2),
    .phase_c1      (phase_c1),
    .phase_base    (phase_base),
    .amplitude_c2  (amplitude_c2),
    .amplitude_c1  (amplitude_c1),
    .amplitude_base(amplitude_base)
  );

  pec_config u_config (
    .clk           (core_clk),
    .reset         (core_reset),
    .transmit_off  (transmit_off),
    .stream_target (stream_data[63:60]),
    .stream_address(stream_data[39:32]),
    .stream_data   (stream_data[31:0]),
    .stream_user   (stream_user),
    .stream_valid  (stream_valid),
    .first_half    (first_half),
    .lane_enable   (lane_enable),
    .write_pending (write_pending),
    .width_write   (width_write),
    .inl_rise_write(inl_rise_write),
    .inl_fall_write(inl_fall_write),
    .write_address (write_address),
    .write_data    (write_data)
  );

  pec_tx_control #(
    .ITERATIONS(ITERATIONS)
  ) u_tx_control (
    .clk               (core_clk),
    .core_request      (core_request),
    .tx_on             (tx_on),
    .lane_enable       (lane_enable),
    .write_pending     (write_pending),
    .reset             (core_reset),
    .core_reset_active (core_reset_active),
    .transmit_on       (transmit_on),
    .transmit_off      (transmit_off),
    .lane_gate_enable  (lane_gate_enable),
    .output_gate_enable(output_gate_enable)
  );

  // LANES
  for (genvar k = 0; k < 3; k++) begin : g_lane
    pec_lane #(
      .LANE      (k),
      .ITERATIONS(ITERATIONS)
    ) u_lane (
      .clk           (lane_clk[k]),
      .reset         (core_reset),
      .coef_valid    (coef_valid),
      .phase_c2      (phase_c2),
      .phase_c1      (phase_c1),
      .phase_base    (phase_base),
      .amplitude_c2  (amplitude_c2),
      .amplitude_c1  (amplitude_c1),
      .amplitude_base(amplitude_base),
      .lane_enable   (lane_enable[k]),
      .width_write   (width_write),
      .width_address (write_address),
      .width_data    (write_data),
      .inl_rise_write(inl_rise_write[k]),
      .inl_fall_write(inl_fall_write[k]),
      .inl_address   (write_address[5:0]),
      .inl_data      (write_data[27:0]),
      .rise          (lane_rise[k]),
      .fall          (lane_fall[k]),
      .suppress      (lane_suppress[k])
    );
  end

  // OUTPUT REGION
  pec_output u_output (
    .clk          (output_clk),
    .reset        (core_reset),
    .lane_enable  (lane_enable),
    .rise         (lane_rise),
    .fall         (lane_fall),
    .suppress     (lane_suppress),
    .edge_code    (edge_code),
    .edge_suppress(edge_suppress)
  );

endmodule
