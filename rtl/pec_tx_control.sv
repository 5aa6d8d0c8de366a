// Transmit state, core reset delay and regional clock gate enables.
module pec_tx_control #(
  parameter int ITERATIONS = 2
) (
  input  logic       clk,                 // clk_core, ungated
  input  logic       core_request,        // synchronized core reset
  input  logic       tx_on,
  input  logic [2:0] lane_enable,
  input  logic [2:0] write_pending,
  output logic       reset,               // functional core reset
  output logic       core_reset_active,
  output logic       transmit_on,
  output logic       transmit_off,
  output logic [2:0] lane_gate_enable,
  output logic       output_gate_enable
);

  localparam int DRAIN_CYCLES = 22 + 5 * ITERATIONS;
  localparam logic [5:0] DRAIN_LAST = 6'(DRAIN_CYCLES - 1);

  typedef enum logic [1:0] {
    OFF   = 2'd0,
    ON    = 2'd1,
    DRAIN = 2'd2
  } state_t;

  logic       reset_delay1;
  logic       reset_delay2;
  logic       tx_on_q;
  state_t     state;
  logic [5:0] drain_count;
  logic [2:0] lane_gate_q;
  logic       output_gate_q;

  // RESET DELAY
  // Three flops hold the functional reset back until TREADY is low and the last beat is in
  always_ff @(posedge clk) begin
    reset_delay1 <= core_request;
    reset_delay2 <= reset_delay1;
    reset <= reset_delay2;
  end

  assign core_reset_active = core_request | reset_delay1 | reset_delay2 | reset;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      tx_on_q <= 1'b0;
    else
      tx_on_q <= tx_on;
  end

  // TRANSMIT STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= OFF;
      drain_count <= '0;
    end else begin
      case (state)
        OFF: begin
          if (tx_on_q)
            state <= ON;
        end
        ON: begin
          if (!tx_on_q) begin
            state <= DRAIN;
            drain_count <= DRAIN_LAST;
          end
        end
        DRAIN: begin
          if (tx_on_q)
            state <= ON;
          else if (drain_count == '0)
            state <= OFF;
          else
            drain_count <= drain_count - 6'd1;
        end
        default: state <= OFF;
      endcase
    end
  end

  assign transmit_on = state == ON;
  assign transmit_off = state == OFF;

  // GATE ENABLES
  // Enables reset to 1 and the reset is ORed in again at the gate, so every region sees its reset edges
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_gate_q <= 3'b111;
      output_gate_q <= 1'b1;
    end else begin
      lane_gate_q <= ({3{!transmit_off}} & lane_enable) | write_pending;
      output_gate_q <= !transmit_off;
    end
  end

  assign lane_gate_enable = lane_gate_q | {3{reset}};
  assign output_gate_enable = output_gate_q | reset;

endmodule
