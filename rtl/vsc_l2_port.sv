// L2 output port

module vsc_l2_port
  import vsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic in_valid,
  input  logic [ADDR_W-1:0] in_addr,
  input  logic [BEAT_W-1:0] in_data,
  input  logic [BEAT_BYTES-1:0] in_be,
  input  logic l2_credit,
  output logic credit_pulse,
  output logic l2_valid,
  output logic [ADDR_W-1:0] l2_addr,
  output logic [BEAT_W-1:0] l2_data,
  output logic [BEAT_BYTES-1:0] l2_be,
  output logic l2_active,
  output logic line_pulse,
  output logic busy
);

  logic valid_q;
  logic active_q;
  logic credit_q;
  logic [ADDR_W-1:5] addr_q;
  logic reset_tail_q;
  logic gate_enable;
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      active_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      active_q <= 1'b1;
      credit_q <= l2_credit;
    end
  end

  // Clock the half-line registers for a beat, once after it, and in reset
  // The register loads zero at the edge after a beat and in reset, so the
  // port reads zero whenever l2_valid is low. The gather stage holds its last
  // beat while its valid is low, so the beat is masked here.
  always_ff @(posedge clk) begin
    reset_tail_q <= !rst_n;
  end

  assign gate_enable = in_valid | valid_q | !rst_n | reset_tail_q;

  vsc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  // hold the half-line for the port
  always_ff @(posedge beat_clk) begin
    addr_q <= in_addr[ADDR_W-1:5] & {(ADDR_W-5){in_valid}};
    l2_data <= in_data & {BEAT_W{in_valid}};
    l2_be <= in_be & {BEAT_BYTES{in_valid}};
  end

  // drop valid and active as soon as the core reset asserts
  assign l2_valid = valid_q & rst_n;
  assign l2_active = active_q & rst_n;
  assign l2_addr = {addr_q, 5'b0};

  assign credit_pulse = credit_q;
  assign line_pulse = valid_q;
  assign busy = in_valid | valid_q;

  // check that the L2 keeps its credits while inactive
  a_credit_when_active: assert property (@(posedge clk) disable iff (!rst_n) l2_credit |-> active_q);

endmodule
