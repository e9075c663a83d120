// Flush control

module vsc_flush_control (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic work_left,
  output logic flushing
);

  logic active_q;
  logic settled_q;
  logic drained_q;

  // Hold the input ports and close bank entries from the request until the flush has completed
  assign flushing = request | active_q;

  // The readies fall one edge after the request, so one more transfer can be
  // taken at that edge. Completion is judged only from the state after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      settled_q <= 1'b0;
      drained_q <= 1'b0;
    end else begin
      settled_q <= active_q & ~request;
      drained_q <= ~work_left;
      if (request) begin
        active_q <= 1'b1;
      end else if (settled_q && drained_q) begin
        active_q <= 1'b0;
      end
    end
  end

endmodule
