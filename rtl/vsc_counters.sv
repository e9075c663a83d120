// Status counters

module vsc_counters
  import vsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic desc_pulse,
  input  logic beat_pulse,
  input  logic line_pulse,
  input  logic error_pulse,
  input  logic busy_in,
  input  logic flushing,
  input  logic credit_error,
  output stat_image_t stat_image
);

  logic [31:0] desc_count_q;
  logic [31:0] beat_count_q;
  logic [31:0] line_count_q;
  logic [31:0] error_count_q;
  logic busy_q;
  logic desc_pulse_q;
  logic beat_pulse_q;
  logic line_pulse_q;
  logic error_pulse_q;

  // Register the pulses first, since they come from both ends of the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_pulse_q <= 1'b0;
      beat_pulse_q <= 1'b0;
      line_pulse_q <= 1'b0;
      error_pulse_q <= 1'b0;
    end else begin
      desc_pulse_q <= desc_pulse;
      beat_pulse_q <= beat_pulse;
      line_pulse_q <= line_pulse;
      error_pulse_q <= error_pulse;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_count_q <= '0;
      beat_count_q <= '0;
      line_count_q <= '0;
      error_count_q <= '0;
      busy_q <= 1'b0;
    end else begin
      desc_count_q <= desc_count_q + 32'(desc_pulse_q);
      beat_count_q <= beat_count_q + 32'(beat_pulse_q);
      line_count_q <= line_count_q + 32'(line_pulse_q);
      error_count_q <= error_count_q + 32'(error_pulse_q);
      busy_q <= busy_in;
    end
  end

  assign stat_image.credit_error = credit_error;
  assign stat_image.flushing = flushing;
  assign stat_image.busy = busy_q;
  assign stat_image.desc_count = desc_count_q;
  assign stat_image.beat_count = beat_count_q;
  assign stat_image.line_count = line_count_q;
  assign stat_image.error_count = error_count_q;

endmodule
