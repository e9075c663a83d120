// Clock gate wrapper

module vsc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Keep the cell even with a constant enable, so that the always-on
  // gate matches the delay of the root gate beside it.
  (* dont_touch = "true" *)
  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
