// Status clock-domain crossing

module vsc_stat_cdc
  import vsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  stat_image_t image_in,
  input  logic hclk,
  input  logic hresetn,
  output stat_image_t image_out,
  output logic arrived,
  output logic core_in_reset
);

  logic request_q;
  logic core_reset_q;
  stat_image_t held_q;
  logic ack_sync;
  logic echo_sync;
  logic start;

  logic request_sync;
  logic core_reset_sync;
  logic ack_q;
  logic capture;
  logic stale_q;

  // synchronize each handshake line into the other domain
  vsc_sync u_request_sync (
    .clk(hclk),
    .d(request_q),
    .q(request_sync)
  );

  vsc_sync u_core_reset_sync (
    .clk(hclk),
    .d(core_reset_q),
    .q(core_reset_sync)
  );

  vsc_sync u_ack_sync (
    .clk(clk),
    .d(ack_q),
    .q(ack_sync)
  );

  vsc_sync u_echo_sync (
    .clk(clk),
    .d(core_reset_sync),
    .q(echo_sync)
  );

  // Hold the reset flag until the AHB side has echoed it. However short the core reset, the
  // AHB side sees it, and a request cut short by it is never taken once the snapshot changes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_q <= 1'b1;
    end else if (echo_sync) begin
      core_reset_q <= 1'b0;
    end
  end

  // snapshot the status whenever both sides are idle
  assign start = ~core_reset_q & ~echo_sync & ~request_q & ~ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= start | (request_q & ~ack_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held_q <= image_in;
    end
  end

  // Let the acknowledge follow the request through an AHB reset. An acknowledge that fell early
  // would let the core side take a new snapshot while a late request still reads the old one.
  always_ff @(posedge hclk) begin
    ack_q <= request_sync;
  end

  assign capture = request_sync & ~ack_q;
  assign arrived = capture;

  // Clear the image with the AHB reset, so that status reads zero, not
  // unknown, until the first snapshot arrives.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      image_out <= '0;
    end else if (capture) begin
      image_out <= held_q;
    end
  end

  // report the core in reset until fresh status has arrived
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      stale_q <= 1'b0;
    end else begin
      stale_q <= core_reset_sync | (stale_q & ~capture);
    end
  end

  assign core_in_reset = stale_q;

endmodule
